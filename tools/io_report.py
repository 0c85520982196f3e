#!/usr/bin/env python3
"""Routed FPGA figures of the external interface budgets, checked against their allowances."""

import argparse
import collections
import json
import os
import re
import sys

# Delays come from the report written with --report --detailed-timing-report.
# Its per-net entries are nextpnr's arrival times, min and max, at every
# timing endpoint: at an output pad the launching register's clock-to-output
# plus the routes (and LUTs) after it, at a register fed by an input pad the
# route from the pad. Both take routes at the slow corner, so min and max
# differ only by the cells' corners. The routed netlist has no delays but
# tells which register sits in which I/O cell and on which clock. nextpnr
# times nothing between a pin and its I/O cell (the IOLOGIC pad ports are not
# timed and the PIO has no cell delay), so an I/O-registered pin has no routed
# figure and its I/O cell figures are the budget's assumed ones.

FABRIC_PATH_LIMIT = 4.0

# interface, group, ports, path kind, clock net, allowance on the fabric path (ns)
GROUPS = [
    ("SDRAM", "address, bank, masks, command", ["sdram_a", "sdram_ba", "sdram_dqm", "sdram_cke",
     "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"], "out_reg", "clk_sdram", None),
    ("SDRAM", "DQ out", ["sdram_dq"], "out_reg", "clk_sdram", None),
    ("SDRAM", "DQ enable", ["sdram_dq"], "tristate_reg", "clk_sdram", None),
    ("SDRAM", "DQ in", ["sdram_dq"], "in_reg", "clk_sdram", None),
    ("SDRAM", "clock", ["sdram_clk"], "out_ddr", "clk_sdram_out", None),
    ("RGMII", "TXD, TX_CTL", ["rgmii_txd", "rgmii_tx_ctl"], "out_ddr", "clk_tx", None),
    ("RGMII", "TXC", ["rgmii_txc"], "out_ddr", "clk_tx90", None),
    ("RGMII", "RXD, RX_CTL", ["rgmii_rxd", "rgmii_rx_ctl"], "in_ddr", "rgmii_rxc", None),
    ("LVDS lanes", "lanes 0 to 15", [("lane", range(0, 16))], "in_ddr", "clk_sample", None),
    ("LVDS lanes", "lanes 16 to 31", [("lane", range(16, 32))], "in_ddr", "clk_sample", None),
    ("Sensor", "clock and start", ["sensor_clk", "sensor_start"], "out_ddr", "clk_sensor", None),
    ("JTAG", "TCK", ["jtag_tck"], "out_fabric", "clk_core", FABRIC_PATH_LIMIT),
    ("JTAG", "TMS, TDI", ["jtag_tms", "jtag_tdi"], "out_fabric", "clk_core", FABRIC_PATH_LIMIT),
    ("JTAG", "TDO", ["jtag_tdo"], "in_fabric", "clk_core", FABRIC_PATH_LIMIT),
    ("MDIO", "MDC", ["phy_mdc"], "out_fabric", "clk_core", FABRIC_PATH_LIMIT),
    ("MDIO", "MDIO out", ["phy_mdio"], "out_fabric", "clk_core", FABRIC_PATH_LIMIT),
    ("MDIO", "MDIO enable", ["phy_mdio"], "tristate_fabric", "clk_core", FABRIC_PATH_LIMIT),
    ("MDIO", "MDIO in", ["phy_mdio"], "in_fabric", "clk_core", FABRIC_PATH_LIMIT),
]

KIND_TEXT = {
    "out_reg": "output register in the I/O cell",
    "tristate_reg": "enable register in the I/O cell",
    "in_reg": "input register in the I/O cell",
    "out_ddr": "ODDRX1F in the I/O cell",
    "in_ddr": "IDDRX1F in the I/O cell",
    "out_fabric": "fabric register clock to pin",
    "tristate_fabric": "fabric register clock to pin enable, one LUT allowed",
    "in_fabric": "pin to fabric register",
}

FABRIC_KIND = {
    "out_reg": "out_fabric",
    "tristate_reg": "tristate_fabric",
    "in_reg": "in_fabric",
}


class Design:
    def __init__(self, routed):
        module = routed["modules"]["top"]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.bit_names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.bit_names[bit].append(name)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.sinks[bit].append((cell_name, port))
        self.pad_of_bit = {}
        for cell_name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                for bit in cell["connections"].get("B", []):
                    self.pad_of_bit[bit] = cell_name

    def pins(self, spec):
        name, indices = spec if isinstance(spec, tuple) else (spec, None)
        if name not in self.ports:
            return None
        bits = self.ports[name]["bits"]
        if indices is None:
            indices = range(len(bits))
        elif max(indices) >= len(bits):
            return None
        label = name if len(bits) == 1 else None
        return [(label or "%s[%d]" % (name, index), bits[index]) for index in indices]

    def net_names(self, bit):
        return self.bit_names.get(bit, [])

    def pad_net(self, pad, port):
        bits = self.cells[pad]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def iologic(self, pad):
        for port in ("IOLDO", "IOLTO"):
            bit = self.pad_net(pad, port)
            if bit is not None and bit in self.driver:
                return self.driver[bit][0]
        bit = self.pad_net(pad, "O")
        if bit is not None:
            for sink, port in self.sinks[bit]:
                if port == "PADDI":
                    return sink
        return None

    def clock_names(self, cell):
        bit = self.pad_net(cell, "CLK")
        return self.net_names(bit) if bit is not None else []


def clock_matches(names, clock):
    pattern = re.compile(r"(^|\$)%s($|\$)" % re.escape(clock))
    return any(pattern.search(name) for name in names)


def register_check(design, pad, kind, clock):
    """Return a problem string, or None when the pin's register is as the budget expects."""
    iol = design.iologic(pad)
    if iol is None:
        return "no I/O logic cell"
    cell = design.cells[iol]
    mode = cell["parameters"].get("MODE", "NONE")
    connections = cell["connections"]
    used = {port for port, bits in connections.items() if bits}
    if kind == "out_reg":
        ok = "IOLDO" in used and "TXDATA0" in used and mode == "IREG_OREG" \
            and cell["parameters"].get("OUTREG.OUTREGMODE") == "FF"
    elif kind == "tristate_reg":
        ok = "IOLTO" in used and "TSDATA0" in used \
            and cell["parameters"].get("TSREG.OUTREGMODE") == "FF"
    elif kind == "in_reg":
        ok = design.pad_net(pad, "O") is not None and "PADDI" in used and mode == "IREG_OREG" \
            and "INFF" in used
    elif kind == "out_ddr":
        ok = "IOLDO" in used and "TXDATA0" in used and "TXDATA1" in used and mode == "IDDRX1_ODDRX1"
    elif kind == "in_ddr":
        ok = "PADDI" in used and "RXDATA0" in used and mode == "IDDRX1_ODDRX1"
    else:
        raise ValueError(kind)
    if not ok:
        return "%s not used as %s (mode %s)" % (iol, KIND_TEXT[kind], mode)
    clocks = design.clock_names(iol)
    if not clock_matches(clocks, clock):
        return "%s clocked by %s, not %s" % (iol, ", ".join(clocks) or "nothing", clock)
    return None


def fabric_delays(design, timings, pad, kind, clock):
    """Routed delays (min, max) between the pad and its fabric registers, or a problem string."""
    if kind in ("out_fabric", "tristate_fabric"):
        port = "I" if kind == "out_fabric" else "T"
        if design.iologic(pad) is not None and kind == "out_fabric":
            return "driven from an I/O register, not from the fabric"
        bit = design.pad_net(pad, port)
        if bit is None or bit not in design.driver:
            return "pad input %s not driven" % port
        driver, driver_port = design.driver[bit]
        source, source_port = driver, driver_port
        # The packer turns an output enable into the pad's active-high T
        # through one inverter LUT, so an enable may come through one LUT.
        inputs = [bits[0] for lut_port, bits in design.cells[driver]["connections"].items()
                  if bits and design.cells[driver]["port_directions"][lut_port] == "input"]
        if kind == "tristate_fabric" and design.cells[driver]["type"] == "TRELLIS_COMB" \
                and len(inputs) == 1 and inputs[0] in design.driver:
            source, source_port = design.driver[inputs[0]]
        if design.cells[source]["type"] != "TRELLIS_FF" or source_port != "Q":
            return "pad input %s driven by %s %s, not by a register" % (
                port, design.cells[source]["type"], source)
        entry = timings.get((driver, driver_port, pad, port))
        if entry is None:
            return "no routed delay from %s to %s.%s in the report" % (driver, pad, port)
        register_clock = design.clock_names(source)
        if clock and not clock_matches(register_clock, clock):
            return "register %s clocked by %s, not %s" % (source, ", ".join(register_clock), clock)
        return [tuple(entry)]
    bit = design.pad_net(pad, "O")
    if bit is None:
        return "pad output O unused"
    registers = [(sink, port) for sink, port in design.sinks[bit]
                 if design.cells[sink]["type"] == "TRELLIS_FF"]
    others = [sink for sink, port in design.sinks[bit]
              if design.cells[sink]["type"] != "TRELLIS_FF"]
    if not registers or others:
        return "pad output O reaches %s, not only fabric registers" % (
            ", ".join(others) or "nothing")
    delays = []
    for sink, port in registers:
        entry = timings.get((pad, "O", sink, port))
        if entry is None:
            return "no routed delay from %s.O to %s.%s in the report" % (pad, sink, port)
        if clock and not clock_matches(design.clock_names(sink), clock):
            return "register %s not clocked by %s" % (sink, clock)
        delays.append(tuple(entry))
    return delays


def row(interface, group, path, clock, delays, allowed):
    if not delays:
        return "| %s | %s | %s | %s | 0 | | | | %s |" % (interface, group, path, clock, allowed)
    low = min(delay[0] for delay in delays)
    high = max(delay[1] for delay in delays)
    return "| %s | %s | %s | %s | %d | %.2f | %.2f | %.2f | %s |" % (
        interface, group, path, clock, len(delays), low, high, high - low, allowed)


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        print("io_report: cannot read %s %s: %s" % (what, path, error), file=sys.stderr)
        sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Routed FPGA figures of the I/O budgets")
    parser.add_argument("run", nargs="?", help="folder with routed.json and report.json")
    parser.add_argument("--routed")
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.run:
        args.routed = args.routed or os.path.join(args.run, "routed.json")
        args.report = args.report or os.path.join(args.run, "report.json")
    if not args.routed or not args.report:
        parser.error("give a run folder or both --routed and --report")

    routed = load(args.routed, "routed netlist")
    report = load(args.report, "report")
    if "modules" not in routed or "top" not in routed["modules"]:
        print("io_report: no top module in %s" % args.routed, file=sys.stderr)
        sys.exit(2)
    if not report.get("detailed_net_timings"):
        print("io_report: no detailed_net_timings in %s (run nextpnr with "
              "--detailed-timing-report)" % args.report, file=sys.stderr)
        sys.exit(2)

    design = Design(routed)
    timings = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = endpoint["delay"]
            if not isinstance(delay, list):
                delay = [delay, delay]
            timings[(net["driver"], net["port"], endpoint["cell"], endpoint["port"])] = delay

    problems = collections.OrderedDict()
    print("| Interface | Pins | Path | Clock | Count | Min ns | Max ns | Spread ns | Allowed ns |")
    print("|---|---|---|---|---|---|---|---|---|")
    for interface, group, specs, kind, clock, limit in GROUPS:
        title = "%s %s" % (interface, group)
        found_problems = problems.setdefault(title, [])
        pins = []
        for spec in specs:
            found = design.pins(spec)
            if found is None:
                found_problems.append("port %s not in the routed netlist" % (spec,))
                continue
            pins.extend(found)
        delays = []
        as_routed = []
        for label, bit in pins:
            pad = design.pad_of_bit.get(bit)
            if pad is None:
                found_problems.append("%s has no I/O cell" % label)
                continue
            if kind.endswith("_fabric"):
                result = fabric_delays(design, timings, pad, kind, clock)
                if isinstance(result, str):
                    found_problems.append("%s %s" % (label, result))
                    continue
                delays.extend((low, high, label) for low, high in result)
                continue
            problem = register_check(design, pad, kind, clock)
            if problem:
                found_problems.append("%s %s" % (label, problem))
                # show what was routed instead, when it is a fabric path
                fallback = FABRIC_KIND.get(kind)
                result = fabric_delays(design, timings, pad, fallback, None) if fallback else None
                if isinstance(result, list):
                    as_routed.extend((low, high, label) for low, high in result)
                continue
            delays.append((0.0, 0.0, label))

        if kind.endswith("_fabric"):
            print(row(interface, group, KIND_TEXT[kind], clock, delays, "%.1f" % limit))
            for low, high, label in delays:
                if high > limit:
                    found_problems.append("%s routed %.2f ns, over the %.1f ns allowed" % (
                        label, high, limit))
        else:
            print("| %s | %s | %s | %s | %d | no fabric route | | | in the I/O cell |" % (
                interface, group, KIND_TEXT[kind], clock, len(delays)))
        if as_routed:
            print(row(interface, group + ", as routed", KIND_TEXT[FABRIC_KIND[kind]], "any",
                      as_routed, "none"))

    print()
    count = 0
    for title, found_problems in problems.items():
        for problem in found_problems[:3]:
            print("FAIL %s: %s" % (title, problem))
        if len(found_problems) > 3:
            print("FAIL %s: and %d more like these" % (title, len(found_problems) - 3))
        count += len(found_problems)
    if count:
        print("io_report: %d problems" % count)
        sys.exit(1)
    print("io_report: every listed pin found, every figure within its allowance")


if __name__ == "__main__":
    main()
