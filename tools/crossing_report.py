#!/usr/bin/env python3
"""Routed delay and bit skew of every clock crossing against its bound.

usage: crossing_report.py RUN_DIR [--spec doc/spec/clocks.rst]

The crossings and their bounds are the list table of the clocks chapter's
"Clock crossings" section. RUN_DIR holds routed.sdf, routed.json and
nextpnr.log of one run. Exits 1 when a crossing is over its bound, a listed
crossing has no path, a path between two clocks is in no row, a reset from
another domain reaches a register other than a reset synchronizer or a clear
that a row names, or a clear or PLL input is driven through logic; 2 when the
run or the table cannot be read.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sdf_timing import Design, TimingError, clean_clock, fail  # noqa: E402

COLUMNS = ["From", "To", "What crosses", "Synchronizer", "Instances", "Bound"]


def read_table(path):
    """Rows of the list table in the Clock crossings section."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TimingError("cannot read %s: %s" % (path, error))
    start = None
    for index, line in enumerate(lines[:-1]):
        if line.strip() == "Clock crossings" and re.fullmatch(r"-+", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise TimingError("%s: no Clock crossings section" % path)
    table = None
    for index in range(start, len(lines)):
        if lines[index].startswith(".. list-table::"):
            table = index
            break
        if index > start and re.fullmatch(r"-+", lines[index].strip()):
            break
    if table is None:
        raise TimingError("%s: no list table in the Clock crossings section" % path)

    rows, row, cell = [], None, None
    for line in lines[table + 1:]:
        if line and not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith(":") or not text:
            continue
        match = re.match(r"^(\*\s+)?-\s+(.*)$", text)
        if match:
            if match.group(1):
                row = []
                rows.append(row)
            if row is None:
                raise TimingError("%s: list table cell outside a row" % path)
            row.append(match.group(2))
        elif row:
            row[-1] += " " + text
        else:
            raise TimingError("%s: unparsed list table line %r" % (path, line))
    if not rows or rows[0] != COLUMNS:
        raise TimingError("%s: crossing table header must be %s" % (path, ", ".join(COLUMNS)))
    result = []
    for number, values in enumerate(rows[1:], 1):
        if len(values) != len(COLUMNS):
            raise TimingError("%s: crossing row %d has %d cells" % (path, number, len(values)))
        entry = dict(zip(COLUMNS, [value.replace("``", "").strip() for value in values]))
        entry["number"] = number
        entry["from"] = clock_set(entry["From"])
        entry["to"] = clock_set(entry["To"])
        entry["patterns"] = [pattern(text) for text in split_list(entry["Instances"])]
        bound = entry["Bound"].lower()
        if bound.startswith("none"):
            entry["bound"] = None
        else:
            match = re.match(r"^([\d.]+)\s*ns", bound)
            if not match:
                raise TimingError("%s: crossing row %d: bound %r is neither 'none' nor ns"
                                  % (path, number, entry["Bound"]))
            entry["bound"] = float(match.group(1))
        result.append(entry)
    return result


def read_aliases(path):
    """Clock names of the Clock list whose source is a pin of another name."""
    aliases = {}
    with open(path) as handle:
        for line in handle:
            cells = re.split(r"\s{2,}", line.strip())
            if len(cells) >= 4 and re.fullmatch(r"clk_\w+", cells[0]):
                match = re.fullmatch(r"(\w+) pin", cells[3])
                if match and match.group(1) != cells[0]:
                    aliases[cells[0]] = match.group(1)
    return aliases


def split_list(text):
    return [item.strip() for item in re.split(r",\s*", text) if item.strip()]


def clock_set(text):
    names = set()
    for item in split_list(text):
        item = re.sub(r"\s*\(.*\)$", "", item)
        names.add(item.split()[0] if item.split() else item)
    return names


def pattern(text):
    """An instance path with * wildcards, 'module NAME' for every instance of a module, or
    'clear PATH' for the asynchronous clear inputs of the registers at a path."""
    words = text.split()
    if words == ["none"]:
        return ("none", None)
    if len(words) == 2 and words[0] == "module":
        return ("module", words[1])
    kind = "path"
    if len(words) == 2 and words[0] == "clear":
        kind = "clear"
        words = words[1:]
    if len(words) != 1:
        raise TimingError("instance pattern %r is neither a path, 'module NAME' nor 'clear PATH'" % text)
    body = re.escape(words[0]).replace(r"\*", r"[^.]*")
    return (kind, re.compile(r"(^|\.)" + body + r"(\.|\[|\$|_TRELLIS|$)"))


def module_of(design, cell):
    source = design.cells.get(cell, {}).get("attributes", {}).get("src", "")
    first = source.split("|")[0].split(":")[0]
    return os.path.splitext(os.path.basename(first))[0]


def short_clock(name):
    return clean_clock(name).split(".")[-1]


def main():
    parser = argparse.ArgumentParser(description="Clock crossings against their bounds, from routed delays")
    parser.add_argument("run_dir")
    parser.add_argument("--spec", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "doc", "spec", "clocks.rst"))
    args = parser.parse_args()

    try:
        rows = read_table(args.spec)
        aliases = read_aliases(args.spec)
        design = Design(os.path.join(args.run_dir, "routed.sdf"), os.path.join(args.run_dir, "routed.json"))
    except TimingError as error:
        fail("crossing_report: %s" % error)

    # clock of every clocked pin, by net and edge
    clock_of = {}
    for instance, clock_pin, edge in design.registers():
        roots = design.clock_arrival(clock_pin)
        early = min(value[0] for value in roots.values())
        late = max(value[1] for value in roots.values())
        clock_of[clock_pin] = (short_clock(design.clock_net(clock_pin)), edge, early, late)

    # endpoints: checked data pins and the other inputs of clocked cells
    endpoints = {}
    for instance, data, clock, edge, setup, _, _ in design.checks:
        data_pin = design.pin_index.get((instance, data))
        clock_pin = design.pin_index.get((instance, clock))
        if data_pin is None or clock_pin is None or not design.fanin[data_pin]:
            continue
        endpoints.setdefault(data_pin, {})[clock_pin] = max(setup, endpoints.get(data_pin, {}).get(clock_pin, 0.0))
    for instance, pins in design.clock_pins.items():
        directions = design.cells.get(instance, {}).get("port_directions", {})
        clocks = [design.pin_index[(instance, clock)] for clock in pins if (instance, clock) in design.pin_index]
        for port, direction in directions.items():
            pin = design.pin_index.get((instance, port))
            if direction != "input" or port in pins or pin is None or pin in endpoints or not design.fanin[pin] \
                    or design.has_comb_output(pin):
                continue
            endpoints[pin] = {clock: 0.0 for clock in clocks}

    # PLL inputs: nextpnr gives their routes in the SDF but no check, so they
    # are endpoints without a capturing clock
    for pin, (instance, port) in enumerate(design.pin_names):
        if design.cell_type.get(instance) == "EHXPLLL" and design.fanin[pin] \
                and design.cells.get(instance, {}).get("port_directions", {}).get(port) == "input":
            endpoints[pin] = {None: 0.0}

    # launch groups: every clock net and edge, and the unclocked starts
    groups = {}
    for output, arcs in design.launch.items():
        for clock_pin, low, high in arcs:
            if clock_pin not in clock_of:
                continue
            name, edge, _, _ = clock_of[clock_pin]
            starts = groups.setdefault((name, edge), {})
            old = starts.get(output)
            starts[output] = (low, high) if old is None else (min(old[0], low), max(old[1], high))
    unclocked = {}
    for pin, (instance, port) in enumerate(design.pin_names):
        if design.fanin[pin] or pin in design.launch or not design.fanout[pin]:
            continue
        if design.cell_type.get(instance) in ("TRELLIS_IO", "EHXPLLL"):
            unclocked[pin] = (0.0, 0.0)
    groups[("none", "")] = unclocked

    def skewed(source, capture_pin, figure):
        """Delay with both clock insertions, over root pairs on one PLL or pin."""
        arcs = design.launch.get(source)
        if not arcs:
            return None
        launch_roots = design.clock_arrival(arcs[0][0])
        capture_roots = design.clock_arrival(capture_pin)
        values = [figure + launch[1] - capture[1]
                  for launch_root, launch in launch_roots.items()
                  for capture_root, capture in capture_roots.items()
                  if design.pin_names[launch_root][0] == design.pin_names[capture_root][0]]
        return max(values) if values else None

    # every path between two clocks, one record per endpoint and launch clock
    crossings = []
    for (launch, edge), starts in sorted(groups.items()):
        if not starts:
            continue
        shortest, _, delay = design.propagate(starts)
        for pin, clocks in endpoints.items():
            if delay[pin] == -math.inf:
                continue
            for clock_pin, setup in clocks.items():
                capture = clock_of[clock_pin][0] if clock_pin is not None else "none"
                if capture == launch:
                    continue
                instance, port = design.pin_names[pin]
                sources = design.sources(pin, delay)
                worst_source = design.trace(pin, delay, True)
                crossings.append({
                    "launch": launch, "capture": capture, "pin": pin, "cell": instance, "port": port,
                    "delay": delay[pin] + setup,
                    "late": delay[pin],
                    "early": shortest[pin],
                    "skewed": skewed(worst_source, clock_pin, delay[pin] + setup)
                    if worst_source is not None and clock_pin is not None else None,
                    "registered": all(source in design.launch for source, _, _ in design.fanin[pin]),
                    "source_cells": {design.pin_names[source][0] for source in sources},
                    "worst_source": design.label(worst_source),
                    "sink": design.label(pin),
                })
    if not crossings:
        fail("crossing_report: no path between two clocks found")

    def named(clock, names):
        return "any" in names or clock in names or any(aliases.get(name) == clock for name in names)

    def matches(entry, crossing):
        """Group name and pattern kind of the row's claim on a crossing, or None."""
        if not named(crossing["launch"], entry["from"]) or not named(crossing["capture"], entry["to"]):
            return None
        for kind, value in entry["patterns"]:
            if kind == "none" or (kind == "path" and crossing["port"] == "LSR"):
                continue
            if kind == "module":
                if module_of(design, crossing["cell"]) == value:
                    return crossing["cell"].rsplit(".", 1)[0], kind
                continue
            # a clear row claims only the clear input of its own registers
            if kind == "clear":
                found = value.search(crossing["cell"]) if crossing["port"] == "LSR" else None
                if found:
                    return crossing["cell"][:found.start(2)], kind
                continue
            for name in [crossing["cell"]] + sorted(crossing["source_cells"]):
                found = value.search(name)
                if found:
                    return name[:found.end()].rstrip("._["), kind
        return None

    failures = []
    print("| No. | From | To | What crosses | Synchronizer | Paths | Worst delay, ns | Bit skew, ns "
          "| Bound, ns | Verdict | Worst path |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    claimed = set()
    cleared = set()
    for entry in rows:
        found = []
        for index, crossing in enumerate(crossings):
            claim = matches(entry, crossing)
            if claim is not None:
                found.append((claim[0], crossing))
                claimed.add(index)
                if claim[1] == "clear":
                    cleared.add(index)
        memories = []
        for instance, pins in design.clock_pins.items():
            clocks = {clock_of[design.pin_index[(instance, pin)]][0] for pin in pins
                      if (instance, pin) in design.pin_index and design.pin_index[(instance, pin)] in clock_of}
            if len(clocks) < 2 or not any(named(c, entry["from"]) for c in clocks) \
                    or not any(named(c, entry["to"]) for c in clocks):
                continue
            if any(kind == "path" and value.search(instance) for kind, value in entry["patterns"]):
                memories.append(instance)
        if not found and memories and entry["bound"] is None:
            print("| %d | %s | %s | %s | %s | %d memories, no path | | | none | pass | |" % (
                entry["number"], entry["From"], entry["To"], entry["What crosses"], entry["Synchronizer"],
                len(memories)))
            continue
        if not found:
            verdict = "FAIL, no path"
            failures.append("row %d (%s to %s, %s): no matching path" % (
                entry["number"], entry["From"], entry["To"], entry["What crosses"]))
            print("| %d | %s | %s | %s | %s | 0 | | | %s | %s | |" % (
                entry["number"], entry["From"], entry["To"], entry["What crosses"], entry["Synchronizer"],
                "none" if entry["bound"] is None else "%.2f" % entry["bound"], verdict))
            continue
        measure = "skewed" if "clock skew" in entry["Bound"] else "delay"
        if any(crossing[measure] is None for _, crossing in found):
            failures.append("row %d: no clock root common to both ends, cannot time it with clock skew"
                            % entry["number"])
            measure = "delay"
        worst = max(found, key=lambda item: item[1][measure])
        figure = worst[1][measure]
        by_group = {}
        for group, crossing in found:
            bus = re.sub(r"\[\d+\]$", "", crossing["worst_source"])
            by_group.setdefault((crossing["launch"], crossing["capture"], group, bus), []).append(crossing)
        skew = 0.0
        multi = False
        for members in by_group.values():
            if len({member["pin"] for member in members}) < 2:
                continue
            multi = True
            skew = max(skew, max(m["late"] for m in members) - min(m["early"] for m in members))
        verdict = "pass"
        if entry["bound"] is not None and (figure > entry["bound"] or (multi and skew > entry["bound"])):
            verdict = "FAIL"
            failures.append("row %d (%s to %s, %s): %.2f ns delay, %.2f ns skew against %.2f ns" % (
                entry["number"], entry["From"], entry["To"], entry["What crosses"], figure, skew,
                entry["bound"]))
        elif entry["bound"] is None:
            verdict = "no bound"
        print("| %d | %s | %s | %s | %s | %d | %.2f | %s | %s | %s | %s to %s |" % (
            entry["number"], entry["From"], entry["To"], entry["What crosses"], entry["Synchronizer"],
            len(found), figure, "%.2f" % skew if multi else "", "none" if entry["bound"] is None
            else "%.2f" % entry["bound"], verdict, worst[1]["worst_source"], worst[1]["sink"]))

    # Unsynchronized reset release. A clear that a row names is exempt, but it
    # must come straight from a register, as must every PLL input, because a
    # glitch there acts at once.
    checks = []
    for index, crossing in enumerate(crossings):
        if crossing["launch"] == "none":
            continue
        if crossing["port"] == "LSR" and index not in cleared \
                and module_of(design, crossing["cell"]) != "reset_sync":
            source = design.cells.get(crossing["cell"], {}).get("attributes", {}).get("src", "?").split("|")[0]
            checks.append("reset from %s reaches %s (%s, Q net %s) without a reset synchronizer"
                          % (crossing["launch"], crossing["cell"], source,
                             design.port_net.get((crossing["cell"], "Q"), "?")))
        if (index in cleared or crossing["capture"] == "none") and not crossing["registered"]:
            checks.append("%s/%s from %s is driven through logic, not straight from a register (worst from %s)"
                          % (crossing["cell"], crossing["port"], crossing["launch"], crossing["worst_source"]))
    failures[:0] = checks

    unlisted = {}
    for index, crossing in enumerate(crossings):
        if index in claimed:
            continue
        key = (crossing["launch"], crossing["capture"],
               re.sub(r"\[\d+\]", "[*]", crossing["cell"].split("_TRELLIS")[0].rsplit(".", 1)[0]))
        unlisted.setdefault(key, []).append(crossing)
    for (launch, capture, where), members in sorted(unlisted.items()):
        example = max(members, key=lambda member: member["delay"])
        failures.append("unlisted crossing %s to %s into %s: %d paths, worst %.2f ns, e.g. %s to %s" % (
            launch, capture, where, len(members), example["delay"], example["worst_source"], example["sink"]))

    print()
    for line in failures:
        print("FAIL: " + line)
    print("crossing_report: %d rows, %d paths between clocks, %d failures" % (
        len(rows), len(crossings), len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
