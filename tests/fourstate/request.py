#!/usr/bin/env python3
"""RGMII receive nibbles of one register request that sets RUN, for the four-state bench.

usage: request.py OUT.hex

Each line is one half-cycle of rgmii_rxc: RX_CTL in bit 4, RXD in bits 3:0.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.net import Addresses, parse_ip, parse_mac, request_frame  # noqa: E402
from model.regs import GLOBALS, request_payload  # noqa: E402

RUN = 0x0005
SCRATCH = 0x0002


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    addresses = Addresses.from_registers({address: entry[2] for address, entry in GLOBALS.items()})
    payload = request_payload(1, 1, [(SCRATCH, 1, 0x5A5A0001), (RUN, 1, 1), (RUN, 0, 0)], open_session=True)
    frame = request_frame(payload, addresses, parse_mac("02:00:00:00:00:09"), parse_ip("192.168.10.9"), 6000)
    stream = bytes([0x55] * 7 + [0xD5]) + frame
    lines = []
    for byte in stream:
        lines.append("%02x" % (0x10 | (byte & 0x0F)))
        lines.append("%02x" % (0x10 | (byte >> 4)))
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
