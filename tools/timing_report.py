#!/usr/bin/env python3
"""Summarize the clocks and critical paths of a routed nextpnr JSON report.

usage: timing_report.py REPORT.json [--paths N]

For every clock: the achieved frequency against its target. For every critical
path in the report: its clocks, total delay, logic and routing shares, the
number of cells on it, where it starts and ends, and its longest route with the
tile distance it covers. Exits 1 when a clock misses its target, when a
target is not the one that constraints/clock_targets.py gives from the clocks
chapter or when a clock of it has no figure, 2 when the report cannot be read
or lacks the fmax or critical_paths section.
"""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "constraints"))
import clock_targets  # noqa: E402


def short(name, width=70):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    args = sys.argv[1:]
    limit = 20
    if "--paths" in args:
        index = args.index("--paths")
        limit = int(args[index + 1])
        del args[index:index + 2]
    if len(args) != 1:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    try:
        with open(args[0]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("timing_report: cannot read %s: %s" % (args[0], error), file=sys.stderr)
        sys.exit(2)
    for section in ("fmax", "critical_paths"):
        if section not in report:
            print("timing_report: no %s section in %s" % (section, args[0]), file=sys.stderr)
            sys.exit(2)
    if not report["critical_paths"]:
        print("timing_report: empty critical_paths section (placement-only report?)",
              file=sys.stderr)
        sys.exit(2)

    failed = False
    print("| Clock | Target MHz | Achieved MHz | Margin | Verdict |")
    print("|---|---|---|---|---|")
    for clock, figures in sorted(report["fmax"].items()):
        achieved, target = figures["achieved"], figures["constraint"]
        margin = 100.0 * (achieved - target) / target
        verdict = "pass" if achieved >= target else "FAIL"
        if clock_targets.target_errors({clock: target}):
            verdict = "FAIL target"
        failed |= achieved < target
        print("| %s | %.2f | %.2f | %+.1f%% | %s |" % (clock, target, achieved, margin, verdict))
    print()
    errors = clock_targets.target_errors(
        {clock: figures["constraint"] for clock, figures in report["fmax"].items()}, clock_targets.ROUTED)
    for error in errors:
        print("timing_report: " + error, file=sys.stderr)
    failed |= bool(errors)

    for number, path in enumerate(report["critical_paths"][:limit]):
        steps = path.get("path", [])
        if not steps:
            print("timing_report: path %d has no steps" % number, file=sys.stderr)
            sys.exit(2)
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        cells = {step["to"]["cell"] for step in steps if step["type"] == "routing"}
        longest = max((step for step in steps if step["type"] == "routing"),
                      key=lambda step: step["delay"], default=None)
        start = steps[0]["from"]
        end = steps[-1]["to"]
        print("%s -> %s: %.2f ns (logic %.2f, routing %.2f), %d cells" % (
            path.get("from", "?"), path.get("to", "?"), logic + routing, logic, routing,
            len(cells)))
        print("  from %s at %s" % (short(start["cell"]), tuple(start["loc"])))
        print("  to   %s at %s" % (short(end["cell"]), tuple(end["loc"])))
        if longest is not None:
            (x0, y0), (x1, y1) = longest["from"]["loc"], longest["to"]["loc"]
            print("  longest route %.2f ns over %d tiles: %s" % (
                longest["delay"], abs(x1 - x0) + abs(y1 - y0), short(longest.get("net", "?"))))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
