#!/usr/bin/env python3
"""Worst hold slack per clock from the routed delays of one nextpnr run.

usage: hold_report.py RUN_DIR [--related CLOCK:CLOCK ...] [--offset LAUNCH:CAPTURE:SOURCE=NS ...]

RUN_DIR holds routed.sdf, routed.json and nextpnr.log of one run. Exits 1 on
a negative hold slack, 2 when the run cannot be read or a check cannot be
decided.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sdf_timing import Design, TimingError, clean_clock, fail, pll_phases  # noqa: E402


def log_periods(path):
    periods = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.search(r"constraining clock net '([^']+)' to ([\d.]+) MHz", line)
                if not match:
                    match = re.search(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", line)
                    if match:
                        periods[clean_clock(match.group(2))] = 1000.0 / float(match.group(1))
                    continue
                periods[clean_clock(match.group(1))] = 1000.0 / float(match.group(2))
    except OSError as error:
        raise TimingError("cannot read %s: %s" % (path, error))
    return periods


def hold_separation(launch_phase, launch_period, capture_phase, capture_period):
    """Least time from a launch edge back to the latest capture edge at or before it."""
    unit = 1000
    launch_ps = round(launch_period * unit)
    capture_ps = round(capture_period * unit)
    span = launch_ps * capture_ps // math.gcd(launch_ps, capture_ps)
    least = math.inf
    for step in range(span // launch_ps):
        edge = launch_phase + step * launch_period
        before = capture_phase + math.floor((edge - capture_phase) / capture_period + 1e-6) * capture_period
        least = min(least, edge - before)
    return least


def main():
    parser = argparse.ArgumentParser(description="Worst hold slack per clock from routed delays")
    parser.add_argument("run_dir")
    parser.add_argument("--related", action="append", default=[],
                        help="two clock nets on outputs of one PLL that are timed as synchronous, A:B")
    parser.add_argument("--offset", action="append", default=[],
                        help="hold edge moved later by NS for paths from register cells whose name contains SOURCE, "
                             "LAUNCH:CAPTURE:SOURCE=NS")
    args = parser.parse_args()

    try:
        design = Design(os.path.join(args.run_dir, "routed.sdf"), os.path.join(args.run_dir, "routed.json"))
        periods = log_periods(os.path.join(args.run_dir, "nextpnr.log"))
    except TimingError as error:
        fail("hold_report: %s" % error)
    phases = pll_phases(design)
    related = set()
    for pair in args.related:
        names = pair.split(":")
        if len(names) != 2:
            fail("hold_report: --related takes A:B, got %s" % pair)
        related.add(tuple(sorted(names)))

    offsets = []
    for text in args.offset:
        match = re.fullmatch(r"([^:]+):([^:]+):([^=]+)=([\d.]+)", text)
        if not match:
            fail("hold_report: --offset takes LAUNCH:CAPTURE:SOURCE=NS, got %s" % text)
        offsets.append((match.group(1), match.group(2), match.group(3), float(match.group(4))))

    # clock domains, one per root, net and edge
    domains = {}
    for instance, clock_pin, edge in design.registers():
        net = design.clock_net(clock_pin)
        for root, insertion in design.clock_arrival(clock_pin).items():
            domains.setdefault((root, net, edge), []).append((instance, clock_pin, insertion))

    def root_timing(root):
        if root in phases:
            phase, period, pll = phases[root]
            return phase, period, pll
        net = design.net_of(root)
        return 0.0, periods.get(clean_clock(net)) if net else None, None

    net_roots = {}
    for root, net, _ in domains:
        net_roots.setdefault(net, set()).add(root)

    def separation(launch_key, capture_key):
        """Hold edge separation of two domains, or None for unrelated clocks.

        Two clock nets are related when they are one net, when both come from
        one root alone (a clock derived through LUTs), or when they are named
        with --related and come from outputs of one PLL.
        """
        launch_root, launch_net, launch_edge = launch_key
        capture_root, capture_net, capture_edge = capture_key
        launch_phase, launch_period, launch_pll = root_timing(launch_root)
        capture_phase, capture_period, capture_pll = root_timing(capture_root)
        declared = tuple(sorted((clean_clock(launch_net).split(".")[-1],
                                 clean_clock(capture_net).split(".")[-1]))) in related
        if launch_net != capture_net:
            derived = net_roots[launch_net] == net_roots[capture_net] == {launch_root}
            same_pll = launch_pll is not None and launch_pll == capture_pll
            if not derived and not (declared and same_pll):
                return None
        elif launch_root != capture_root:
            return None
        if launch_root == capture_root and launch_edge == capture_edge:
            return 0.0
        if launch_period is None or capture_period is None:
            raise TimingError("no period for %s or %s, cannot place their edges"
                              % (design.name(launch_root), design.name(capture_root)))
        if launch_edge == "negedge":
            launch_phase += launch_period / 2
        if capture_edge == "negedge":
            capture_phase += capture_period / 2
        return hold_separation(launch_phase, launch_period, capture_phase, capture_period)

    # capture side of every check
    endpoints = {}
    for instance, data, clock, edge, _, hold_min, hold_max in design.checks:
        data_pin = design.pin_index.get((instance, data))
        clock_pin = design.pin_index.get((instance, clock))
        if data_pin is None or clock_pin is None or not design.fanin[data_pin]:
            continue
        net = design.clock_net(clock_pin)
        for root, insertion in design.clock_arrival(clock_pin).items():
            key = (data_pin, (root, net, edge))
            old = endpoints.get(key)
            if old is None or hold_max > old[2]:
                endpoints[key] = (insertion, hold_min, hold_max)

    by_pin = {}
    for (data_pin, capture_key), value in endpoints.items():
        by_pin.setdefault(data_pin, []).append((capture_key, value))

    worst = {}
    checked = {}
    unrelated = [0]
    synchronizer = {}

    def module_of(pin):
        source = design.cells.get(design.pin_names[pin][0], {}).get("attributes", {}).get("src", "")
        return os.path.splitext(os.path.basename(source.split("|")[0].split(":")[0]))[0]

    # A two-flop synchronizer takes its input at either edge by design, so a
    # hold miss into its first flop from another clock net only moves the
    # change by one cycle. Such paths are listed apart and do not fail.
    sync_inputs = {pin for pin in by_pin if module_of(pin) == "sync_bits"}

    def check_pass(launch_key, rule, starts):
        short_min, short_max, long_max = design.propagate(starts)
        for data_pin, captures in by_pin.items():
            if long_max[data_pin] == -math.inf:
                continue
            for capture_key, ((early, late), hold_min, hold_max) in captures:
                gap = separation(launch_key, capture_key)
                if gap is None:
                    unrelated[0] += 1
                    continue
                capture_name = clean_clock(capture_key[1]).split(".")[-1]
                if rule is not None and rule[1] == capture_name:
                    gap += rule[3]
                slack = min(short_min[data_pin] + gap - (early + hold_min),
                            short_max[data_pin] + gap - (late + hold_max))
                clock = (clean_clock(capture_key[1]), clean_clock(launch_key[1]))
                table = worst
                if clock[0] != clock[1] and data_pin in sync_inputs:
                    table = synchronizer
                else:
                    checked[clock] = checked.get(clock, 0) + 1
                if clock not in table or slack < table[clock][0]:
                    source = design.label(design.trace(data_pin, short_min, False))
                    table[clock] = (slack, source, design.label(data_pin))

    try:
        for launch_key, members in sorted(domains.items(), key=lambda item: str(item[0])):
            launch_name = clean_clock(launch_key[1]).split(".")[-1]
            passes = {None: {}}
            for instance, clock_pin, (early, late) in members:
                for output, arcs in design.launch_for(instance):
                    rule = None
                    for offset in offsets:
                        if offset[0] == launch_name and offset[2] in design.pin_names[output][0]:
                            rule = offset
                    starts = passes.setdefault(rule, {})
                    for source, low, high in arcs:
                        if source != clock_pin:
                            continue
                        old = starts.get(output)
                        value = (early + low, late + high)
                        starts[output] = value if old is None else (min(old[0], value[0]), max(old[1], value[1]))
            for rule, starts in passes.items():
                if starts:
                    check_pass(launch_key, rule, starts)
    except TimingError as error:
        fail("hold_report: %s" % error)

    if not checked:
        fail("hold_report: no register-to-register path found to check")

    print("| Capture clock | Launch clock | Checks | Worst hold slack, ns | From | To |")
    print("|---|---|---|---|---|---|")
    failed = False
    for clock in sorted(worst):
        slack, source, sink = worst[clock]
        failed |= slack < 0
        print("| %s | %s | %d | %+.3f%s | %s | %s |" % (
            clock[0], clock[1], checked[clock], slack, "" if slack >= 0 else " FAIL", source, sink))
    print()
    for clock in sorted(synchronizer):
        slack, source, sink = synchronizer[clock]
        print("Not checked, synchronizer input from %s into %s: worst slack %+.3f ns, %s to %s" % (
            clock[1], clock[0], slack, source, sink))
    for offset in offsets:
        print("Hold edge %.2f ns later for %s to %s paths from registers named *%s*" % (
            offset[3], offset[0], offset[1], offset[2]))
    print("Endpoints on unrelated clocks, left to the crossing report: %d" % unrelated[0])
    print("hold_report: %s" % ("FAIL, negative hold slack" if failed else "every checked path meets hold"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
