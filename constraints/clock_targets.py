#!/usr/bin/env python3
"""Required clock frequencies, from the clocks chapter, and the checks of the
targets that the constraints and nextpnr's reports give them.

usage: clock_targets.py [--out-of-context] [--net NET=CLOCK]... [--expect CLOCK...] REPORT

REPORT is a nextpnr JSON report (its fmax section) or log (its "Max frequency
for clock" lines, the last ones after "Routing complete"). Every clock in it
must be a clock of the table below at its required frequency, or out of
context at a third above it rounded to the MHz, and every clock named by
--expect must be there. --net names the clock of a unit's own net. Exits 0
when every target is right, 1 when not, 2 when the report cannot be read.
"""

import json
import re
import sys

# clock list and PLL settings of the clocks chapter
#   clock, MHz, FREQUENCY line of the .lpf, names nextpnr gives it
# Clocks without a FREQUENCY line get their targets from the PLL settings.
CLOCKS = [
    ("clk_lo", 25.0, 'PORT "clk_lo"', ("clk_lo",)),
    ("clk_master", 80.0, 'PORT "master_clk"', ("master_clk",)),
    ("clk_core", 80.0, None, ("clk_core",)),
    ("clk_sensor", 80.0, 'NET "clk_sensor"', ("clk_sensor",)),
    ("clk_sample", 160.0, 'NET "clk_sample"', ("clk_sample",)),
    ("clk_sdram", 133.33, None, ("clk_sdram",)),
    ("clk_sdram_out", 133.33, None, ("clk_sdram_out",)),
    ("clk_tx", 125.0, None, ("clk_tx",)),
    ("clk_tx90", 125.0, None, ("clk_tx90",)),
    ("clk_rx", 125.0, 'PORT "rgmii_rxc"', ("rgmii_rxc", "clk_rx")),
    ("clk_master_sensor", 80.0, None, ("clk_master_sensor",)),
    ("clk_master_sample", 160.0, None, ("clk_master_sample",)),
    ("clk_local_sample", 160.0, None, ("clk_local_sample",)),
]

# clk_sdram_out and clk_tx90 only drive output pins, so nextpnr gives them no
# Fmax and a routed report cannot be asked for them.
ROUTED = [clock for clock, _, _, _ in CLOCKS if clock not in ("clk_sdram_out", "clk_tx90")]

MHZ = {clock: mhz for clock, mhz, _, _ in CLOCKS}
NAMES = {name: clock for clock, _, _, names in CLOCKS for name in names}

# nextpnr prints a target from a period in whole picoseconds
TOLERANCE = 0.0005

FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def canonical(name, nets=None):
    """The table's clock for a name in a nextpnr report, or None."""
    bare = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").split(".")[-1]
    if nets and bare in nets:
        return nets[bare]
    return NAMES.get(bare)


def required(clock, out_of_context=False):
    mhz = MHZ[clock]
    return float(round(mhz * 4 / 3)) if out_of_context else mhz


def target_errors(targets, expected=(), out_of_context=False, nets=None):
    """Errors of the targets (nextpnr clock name: MHz) of one report."""
    errors = []
    seen = set()
    for name, target in sorted(targets.items()):
        clock = canonical(name, nets)
        if clock is None:
            errors.append("%s: not a clock of the clocks chapter" % name)
            continue
        seen.add(clock)
        want = required(clock, out_of_context)
        if abs(target - want) > TOLERANCE * want:
            errors.append("%s: target %.2f MHz, %s %.2f MHz" % (
                name, target, "a third above its clock is" if out_of_context else "the clocks chapter gives",
                want))
    for clock in expected:
        if clock not in seen:
            errors.append("%s: no figure in the report" % clock)
    return errors


def lpf_errors(text):
    """Errors of the FREQUENCY lines of an .lpf against the table."""
    errors = []
    wanted = {line: clock for clock, _, line, _ in CLOCKS if line}
    found = set()
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped.upper().startswith(("FREQUENCY", "PERIOD")):
            continue
        match = FREQUENCY.match(stripped)
        if not match:
            errors.append("unparsed clock constraint: %s" % stripped)
            continue
        kind, name, mhz = match.groups()
        key = '%s "%s"' % (kind.upper(), name)
        clock = wanted.get(key)
        if clock is None:
            errors.append("%s: FREQUENCY %s is not a clock input of the clocks chapter" % (name, key))
            continue
        if key in found:
            errors.append("%s: FREQUENCY %s given twice" % (clock, key))
        found.add(key)
        if abs(float(mhz) - MHZ[clock]) > TOLERANCE * MHZ[clock]:
            errors.append("%s: FREQUENCY %s %s MHz, the clocks chapter gives %.2f MHz" % (
                clock, key, mhz, MHZ[clock]))
    for key, clock in sorted(wanted.items()):
        if key not in found:
            errors.append("%s: no FREQUENCY %s line" % (clock, key))
    return errors


def report_targets(path):
    """Clock name: target MHz of a nextpnr JSON report or log."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".json"):
        report = json.loads(text)
        if not report.get("fmax"):
            raise ValueError("no fmax section")
        return {name: float(figures["constraint"]) for name, figures in report["fmax"].items()}
    lines = text.splitlines()
    routed = [index for index, line in enumerate(lines) if "Routing complete" in line]
    targets = {}
    for line in lines[routed[-1] if routed else 0:]:
        match = FMAX.search(line)
        if match:
            targets[match.group(1)] = float(match.group(4))
    if not targets:
        raise ValueError("no clock figures")
    return targets


def main():
    args = sys.argv[1:]
    out_of_context = "--out-of-context" in args
    args = [arg for arg in args if arg != "--out-of-context"]
    nets = {}
    while "--net" in args:
        index = args.index("--net")
        net, _, clock = args[index + 1].partition("=") if index + 1 < len(args) else ("", "", "")
        if clock not in MHZ:
            sys.exit("clock_targets: --net needs NET=CLOCK with a clock of the clocks chapter")
        nets[net] = clock
        del args[index:index + 2]
    expected = []
    if "--expect" in args:
        index = args.index("--expect")
        expected = args[index + 1:-1]
        args = args[:index] + args[-1:]
    if len(args) != 1 or any(clock not in MHZ for clock in expected):
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    try:
        targets = report_targets(args[0])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("clock_targets: cannot use %s: %s" % (args[0], error), file=sys.stderr)
        sys.exit(2)
    errors = target_errors(targets, expected, out_of_context, nets)
    for error in errors:
        print("clock_targets: " + error)
    if errors:
        sys.exit(1)
    print("clock_targets: %d clocks at %s" % (
        len(targets), "a third above their clocks" if out_of_context else "the clocks chapter's figures"))


if __name__ == "__main__":
    main()
