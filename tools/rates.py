#!/usr/bin/env python3
"""Measure the event rates of a testbench run from what left the device.

usage: rates.py CASE_FOLDER [--in-min MB/s] [--out-min MB/s] [--fill]

CASE_FOLDER is a finished run of tests/run_cases.sh (capture.bin from the
harness). The uplink rate counts the event bytes in the data datagrams
sent between the first and the last SPILL_USED reply. The rate into the spill buffer comes
from the SPILL_USED replies (register 0x0033): at a reply's time, the bytes
written so far are the words in the ring plus the event bytes already sent,
and a least-squares line through those points gives the write rate. --fill
also asks that the ring grows between the first and the last reply. Exits 1
when a rate is below its minimum, 2 when the capture cannot be read or holds
fewer than three SPILL_USED replies or no data datagram.
"""

import os
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.check import read_frames  # noqa: E402
from model.net import FRAGMENT_HEADER, parse_frame  # noqa: E402
from model.regs import HEADER, OPERATION  # noqa: E402

SPILL_USED = 0x0033
DATA_PORT = 5000
CONTROL_PORT = 5001


def slope(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    return sum((x - mean_x) * (y - mean_y) for x, y in points) / spread


def main():
    args = sys.argv[1:]
    limits = {"--in-min": 0.0, "--out-min": 0.0}
    fill = "--fill" in args
    if fill:
        args.remove("--fill")
    for name in limits:
        if name in args:
            index = args.index(name)
            limits[name] = float(args[index + 1])
            del args[index:index + 2]
    if len(args) != 1:
        print(__doc__, file=sys.stderr)
        sys.exit(2)

    try:
        frames = read_frames(os.path.join(args[0], "capture.bin"))
    except (OSError, ValueError) as error:
        print("rates: %s" % error, file=sys.stderr)
        sys.exit(2)

    sent = []
    used = []
    for time_ps, frame in frames:
        try:
            fields = parse_frame(frame)
        except ValueError as error:
            print("rates: frame at %d ps: %s" % (time_ps, error), file=sys.stderr)
            sys.exit(2)
        if fields["kind"] != "udp":
            continue
        payload = fields["payload"]
        if fields["src_port"] == DATA_PORT:
            sent.append((time_ps, len(payload) - FRAGMENT_HEADER))
        elif fields["src_port"] == CONTROL_PORT and len(payload) >= HEADER.size:
            count = (len(payload) - HEADER.size) // OPERATION.size
            for index in range(count):
                address, opcode, status, data = OPERATION.unpack_from(
                    payload, HEADER.size + index * OPERATION.size)
                if address == SPILL_USED and opcode == 0 and status == 0:
                    used.append((time_ps, data & 0xFFFFFF))

    if not sent or len(used) < 3:
        print("rates: %d data datagrams and %d SPILL_USED replies, need 1 and 3" % (
            len(sent), len(used)), file=sys.stderr)
        sys.exit(2)

    # uplink, event bytes per second over the SPILL_USED replies' span, while
    # the ring holds data and the link should be busy
    first, last = used[0][0], used[-1][0]
    out_bytes = sum(size for when, size in sent if first < when <= last)
    out_rate = out_bytes / ((last - first) * 1e-12) / 1e6

    # writes into the ring, from the ring level and what has left
    points = []
    for time_ps, words in used:
        left = sum(size for when, size in sent if when <= time_ps)
        points.append((time_ps * 1e-12, words * 8 + left))
    in_rate = slope(points) / 1e6
    fill_rate = slope([(time_ps * 1e-12, words * 8) for time_ps, words in used]) / 1e6

    print("| Figure | Value |")
    print("|---|---|")
    print("| Span of the SPILL_USED replies | %.1f to %.1f us |" % (first / 1e6, last / 1e6))
    print("| Data datagrams in the span | %d |" % sum(1 for when, _ in sent if first < when <= last))
    print("| Event bytes sent in the span | %d |" % out_bytes)
    print("| SPILL_USED replies | %d, %d to %d words |" % (len(used), used[0][1], used[-1][1]))
    print("| Into the spill buffer | %.1f MB/s |" % in_rate)
    print("| Out to the host | %.1f MB/s |" % out_rate)
    print("| Ring filling | %.1f MB/s |" % fill_rate)

    failed = False
    if in_rate < limits["--in-min"]:
        print("rates: into the spill buffer %.1f MB/s, below %.1f" % (in_rate, limits["--in-min"]))
        failed = True
    if out_rate < limits["--out-min"]:
        print("rates: out to the host %.1f MB/s, below %.1f" % (out_rate, limits["--out-min"]))
        failed = True
    if fill and used[-1][1] <= used[0][1]:
        print("rates: the ring did not fill (%d to %d words)" % (used[0][1], used[-1][1]))
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
