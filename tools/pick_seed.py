#!/usr/bin/env python3
"""Pick the release bitstream from place-and-route runs of several seeds.

usage: pick_seed.py --out BITSTREAM RUN_DIR...

Each RUN_DIR holds report.json (routed, nextpnr --report) and
concentrator.bit. Prints every seed's worst clock margin, then copies the
bitstream of the seed with the largest worst margin among those that meet
every clock. A run whose targets are not those that constraints/clock_targets.py
gives from the clocks chapter, or that lacks a figure of one of them, meets no
clock. Exits 1 when no seed meets every clock, 2 when a run's report or
bitstream is missing or lacks its fmax section.
"""

import json
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "constraints"))
import clock_targets  # noqa: E402


def margins(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    fmax = report.get("fmax")
    if not fmax:
        raise ValueError("no fmax section")
    result = {}
    for clock, figures in fmax.items():
        result[clock] = 100.0 * (figures["achieved"] - figures["constraint"]) / figures["constraint"]
    errors = clock_targets.target_errors({clock: figures["constraint"] for clock, figures in fmax.items()},
                                         clock_targets.ROUTED)
    return result, errors


def main():
    args = sys.argv[1:]
    if "--out" not in args:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    index = args.index("--out")
    out = args[index + 1]
    runs = args[:index] + args[index + 2:]
    if not runs:
        print(__doc__, file=sys.stderr)
        sys.exit(2)

    best = None
    print("| Run | Worst clock | Margin | Verdict |")
    print("|---|---|---|---|")
    for run in runs:
        report = os.path.join(run, "report.json")
        bitstream = os.path.join(run, "concentrator.bit")
        try:
            clock_margins, errors = margins(report)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print("pick_seed: cannot use %s: %s" % (report, error), file=sys.stderr)
            sys.exit(2)
        if not os.path.isfile(bitstream):
            print("pick_seed: no bitstream %s" % bitstream, file=sys.stderr)
            sys.exit(2)
        for error in errors:
            print("pick_seed: %s: %s" % (run, error), file=sys.stderr)
        clock, worst = min(clock_margins.items(), key=lambda item: item[1])
        verdict = "meets every clock" if worst >= 0.0 and not errors else "misses"
        print("| %s | %s | %+.1f%% | %s |" % (run, clock, worst, verdict))
        if worst >= 0.0 and not errors and (best is None or worst > best[1]):
            best = (run, worst)

    if best is None:
        print("pick_seed: no run meets every clock", file=sys.stderr)
        sys.exit(1)
    shutil.copyfile(os.path.join(best[0], "concentrator.bit"), out)
    print("pick_seed: %s (worst margin %+.1f%%) -> %s" % (best[0], best[1], out))


if __name__ == "__main__":
    main()
