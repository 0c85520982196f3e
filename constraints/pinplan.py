#!/usr/bin/env python3
"""Generate the concentrator's .lpf from the pin plan and check it against
the Trellis I/O database of the LFE5U-85F in the CABGA381 package, and its
clock targets against the clocks chapter."""

import argparse
import json
import os
import sys

import clock_targets

DEVICE_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "3.3", 8: "3.3"}


def load_package(path):
    with open(path) as handle:
        database = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][PACKAGE].items():
        info = meta.get((site["row"], site["col"], site["pio"]), {})
        pins[name] = {
            "row": site["row"], "col": site["col"], "pio": site["pio"],
            "bank": info.get("bank"), "function": info.get("function", ""),
        }
    return pins


def complement(pins, name):
    pin = pins[name]
    partner = {"A": "B", "C": "D"}.get(pin["pio"])
    if partner is None:
        return None
    for other, site in pins.items():
        if (site["row"], site["col"], site["pio"]) == (pin["row"], pin["col"], partner):
            return other
    return None


def true_pins(pins, bank, pio_kinds):
    """True (A or C) pins of complete pairs in a bank, ordered along the edge."""
    found = []
    for name, site in pins.items():
        if site["bank"] == bank and site["pio"] in pio_kinds and complement(pins, name):
            found.append(name)
    return sorted(found, key=lambda n: (pins[n]["row"], pins[n]["col"], pins[n]["pio"]))


def single_pins(pins, bank, exclude):
    found = [n for n, s in pins.items() if s["bank"] == bank and n not in exclude]
    return sorted(found, key=lambda n: (pins[n]["row"], pins[n]["col"], pins[n]["pio"]))


def plan(pins):
    ports = []

    def add(port, pin, io_type, **extra):
        ports.append((port, pin, io_type, extra))

    # clocks
    add("clk_lo", "A6", "LVCMOS33")
    add("master_clk", "U16", "LVDS", DIFFRESISTOR="100")

    # lanes, chips 0-7 in bank 6 and 8-15 in bank 2
    left = true_pins(pins, 6, ("A", "C"))
    right = [n for n in true_pins(pins, 2, ("A", "C")) if n not in ("C18",)]
    for lane in range(16):
        add("lane[%d]" % lane, left[lane], "LVDS", DIFFRESISTOR="100")
    for lane in range(16):
        add("lane[%d]" % (16 + lane), right[lane], "LVDS", DIFFRESISTOR="100")

    # sensor clock and start, LVDS outputs need A/B pairs
    outputs = [n for n in true_pins(pins, 3, ("A",)) if n != "U16"]
    for side in range(2):
        add("sensor_clk[%d]" % side, outputs[2 * side], "LVDS")
        add("sensor_start[%d]" % side, outputs[2 * side + 1], "LVDS")

    # SDRAM in banks 0 and 1
    top = single_pins(pins, 0, {"A6"}) + single_pins(pins, 1, set())
    top.sort(key=lambda n: pins[n]["col"])
    sdram = (["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
              "sdram_we_n"] + ["sdram_ba[%d]" % i for i in range(2)]
             + ["sdram_a[%d]" % i for i in range(13)]
             + ["sdram_dqm[%d]" % i for i in range(4)]
             + ["sdram_dq[%d]" % i for i in range(32)])
    for port, pin in zip(sdram, top):
        add(port, pin, "LVCMOS33", SLEWRATE="FAST")

    # Ethernet PHY and JTAG chains in bank 7
    bank7 = single_pins(pins, 7, {"F2"})
    add("rgmii_rxc", "F2", "LVCMOS33")
    rgmii = (["rgmii_rx_ctl"] + ["rgmii_rxd[%d]" % i for i in range(4)]
             + ["rgmii_txc", "rgmii_tx_ctl"] + ["rgmii_txd[%d]" % i for i in range(4)]
             + ["phy_mdc", "phy_mdio", "phy_rst_n"])
    jtag = []
    for chain in range(4):
        jtag += ["jtag_tck[%d]" % chain, "jtag_tms[%d]" % chain,
                 "jtag_tdi[%d]" % chain, "jtag_tdo[%d]" % chain]
    for port, pin in zip(rgmii + jtag, bank7):
        fast = port.startswith("rgmii_t")
        add(port, pin, "LVCMOS33", **({"SLEWRATE": "FAST"} if fast else {}))

    # board controls on bank 8 pins that SPI configuration leaves free
    add("reset_btn_n", "U2", "LVCMOS33", PULLMODE="UP")
    for index, pin in enumerate(["V1", "U1", "T1", "R1"]):
        add("led[%d]" % index, pin, "LVCMOS33")
    return ports


def check(pins, ports):
    errors = []
    used = {}
    for port, pin, io_type, _ in ports:
        if pin not in pins:
            errors.append("%s: pin %s not in %s" % (port, pin, PACKAGE))
            continue
        site = pins[pin]
        bank = site["bank"]
        if pin in used:
            errors.append("%s: pin %s already used by %s" % (port, pin, used[pin]))
        used[pin] = port
        if io_type == "LVDS":
            partner = complement(pins, pin)
            if site["pio"] not in ("A", "C") or partner is None:
                errors.append("%s: %s is not the true pin of a pair" % (port, pin))
            elif partner in used:
                errors.append("%s: complement %s of %s is used" % (port, partner, pin))
            else:
                used[partner] = port + " (complement)"
            if BANK_VCCIO.get(bank) != "2.5":
                errors.append("%s: LVDS in bank %s at %s V" % (port, bank, BANK_VCCIO.get(bank)))
        elif io_type == "LVCMOS33" and BANK_VCCIO.get(bank) != "3.3":
            errors.append("%s: LVCMOS33 in bank %s at %s V" % (port, bank, BANK_VCCIO.get(bank)))
    for port, pin, io_type, _ in ports:
        if port.startswith("sensor_") and pins[pin]["pio"] != "A":
            errors.append("%s: LVDS output %s is not on an A/B pair" % (port, pin))
    expected = {"clk_lo": "GPLL", "master_clk": "GPLL", "rgmii_rxc": "PCLK"}
    for port, pin, _, _ in ports:
        if port in expected and expected[port] not in pins[pin]["function"]:
            errors.append("%s: %s has no %s function" % (port, pin, expected[port]))
    return errors


def render(pins, ports):
    lines = ["# Generated by constraints/pinplan.py from the pin plan; do not edit.", ""]
    lines.append("# pins")
    for port, pin, io_type, extra in ports:
        attributes = " ".join("%s=%s" % item for item in sorted(extra.items()))
        lines.append('LOCATE COMP "%s" SITE "%s"; # bank %s' % (port, pin, pins[pin]["bank"]))
        lines.append(('IOBUF PORT "%s" IO_TYPE=%s %s' % (port, io_type, attributes)).rstrip() + ";")
    lines.append("")
    lines.append("# clocks")
    lines.append('FREQUENCY PORT "clk_lo" 25 MHZ;')
    lines.append('FREQUENCY PORT "master_clk" 80 MHZ;')
    lines.append('FREQUENCY PORT "rgmii_rxc" 125 MHZ;')
    lines.append('FREQUENCY NET "clk_sensor" 80 MHZ;')
    lines.append('FREQUENCY NET "clk_sample" 160 MHZ;')
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=DEVICE_DB)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "concentrator.lpf"))
    parser.add_argument("--check", action="store_true", help="compare with the committed file")
    args = parser.parse_args()

    if not os.path.exists(args.database):
        sys.exit("pinplan: device database %s not found" % args.database)
    pins = load_package(args.database)
    ports = plan(pins)
    errors = check(pins, ports)
    if len(ports) != len({p for p, _, _, _ in ports}):
        errors.append("a port is placed twice")
    text = render(pins, ports)
    errors += clock_targets.lpf_errors(text)
    for error in errors:
        print("pinplan: " + error)
    if errors:
        sys.exit(1)
    clocks = sum(1 for line in text.splitlines() if line.startswith("FREQUENCY"))
    if args.check:
        with open(args.output) as handle:
            if handle.read() != text:
                sys.exit("pinplan: %s differs from the pin plan" % args.output)
        print("pinplan: %d ports and %d clock targets checked, %s matches" % (len(ports), clocks, args.output))
        return
    with open(args.output, "w") as handle:
        handle.write(text)
    print("pinplan: %d ports written to %s" % (len(ports), args.output))


if __name__ == "__main__":
    main()
