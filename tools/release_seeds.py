#!/usr/bin/env python3
"""Judge the release place-and-route runs of the committed seed and three others.

usage: release_seeds.py --release SEED RUN_DIR...

Each RUN_DIR is build/release/seedN and holds nextpnr.log from a run without
--timing-allow-fail. The clock figures are read from the log after
"Routing complete", because nextpnr stops before writing its report when a
clock misses. Prints one row per seed and clock. A seed meets its clocks only
when every target is the one that constraints/clock_targets.py gives from the
clocks chapter and every clock of it has a figure. Exits 0 when the committed
seed meets every clock and at least one other seed does too, 1 when not, and
2 when a log is missing, unfinished or has no routed clock figures.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "constraints"))
import clock_targets  # noqa: E402

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def routed_clocks(log_path):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    try:
        start = max(index for index, line in enumerate(lines) if "Routing complete" in line)
    except ValueError:
        raise ValueError("routing did not complete")
    clocks = {}
    for line in lines[start:]:
        match = FMAX.search(line)
        if match:
            clock, achieved, verdict, target = match.groups()
            clocks[clock] = (float(achieved), float(target), verdict == "PASS")
    if not clocks:
        raise ValueError("no routed clock figures")
    finished = any("Program finished normally" in line for line in lines[start:])
    timing_error = any(line.startswith("ERROR:") for line in lines[start:])
    if not finished and not timing_error:
        raise ValueError("log ends without a result")
    return clocks


def seed_of(run):
    match = re.search(r"seed(\d+)$", os.path.normpath(run))
    if not match:
        raise ValueError("run folder %s is not named seedN" % run)
    return int(match.group(1))


def main():
    args = sys.argv[1:]
    if len(args) < 3 or args[0] != "--release":
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    release = int(args[1])
    runs = args[2:]

    met = {}
    print("| Seed | Clock | Target MHz | Achieved MHz | Margin | Verdict |")
    print("|---|---|---|---|---|---|")
    for run in runs:
        try:
            seed = seed_of(run)
            clocks = routed_clocks(os.path.join(run, "nextpnr.log"))
        except (OSError, ValueError) as error:
            print("release_seeds: cannot use %s: %s" % (run, error), file=sys.stderr)
            sys.exit(2)
        for clock, (achieved, target, passed) in sorted(clocks.items()):
            margin = 100.0 * (achieved - target) / target
            verdict = "pass" if passed else "FAIL"
            if clock_targets.target_errors({clock: target}):
                verdict = "FAIL target"
            print("| %d%s | %s | %.2f | %.2f | %+.1f%% | %s |" % (
                seed, " (release)" if seed == release else "", clock, target, achieved, margin, verdict))
        errors = clock_targets.target_errors({clock: target for clock, (_, target, _) in clocks.items()},
                                             clock_targets.ROUTED)
        for error in errors:
            print("release_seeds: seed %d: %s" % (seed, error), file=sys.stderr)
        met[seed] = all(passed for _, _, passed in clocks.values()) and not errors

    if release not in met:
        print("release_seeds: no run of the committed seed %d" % release, file=sys.stderr)
        sys.exit(2)
    others = [seed for seed in met if seed != release]
    if len(others) < 3:
        print("release_seeds: %d other seeds, 3 needed" % len(others), file=sys.stderr)
        sys.exit(2)
    print()
    print("committed seed %d: %s; other seeds meeting every clock: %s" % (
        release, "meets every clock" if met[release] else "misses",
        ", ".join(str(seed) for seed in others if met[seed]) or "none"))
    sys.exit(0 if met[release] and any(met[seed] for seed in others) else 1)


if __name__ == "__main__":
    main()
