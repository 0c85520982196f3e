"""python3 -m model.gen CASE.json OUTDIR: stimulus and expectations of one case."""

import json
import os
import sys

from .chip import file_lanes, write_lanes
from .config import CYCLE_NS, CaseError, load_case
from .event import write_expected
from .expect import block_words, expectation_failures, sent_data, sent_or_switch_failures
from .net import ip_text, mac_text
from .periph import harness_config
from .regs import OK
from .run import simulate
from .spill import outcomes_of
from .spill import summary as ring_summary

WIRE_NS_PER_BYTE = 8
# preamble, the 38-byte gap after a data datagram, headers and FCS
FRAME_OVERHEAD = 8 + 38 + 14 + 20 + 8 + 16 + 4
DRAIN_NS = 50_000
REPLY_WAIT_NS = 50_000


def run_length_ns(result):
    config = result.config
    wire = 0
    for words in result.events.values():
        size = 8 * len(words)
        pieces = -(-size // 1456)
        wire += (size + pieces * FRAME_OVERHEAD) * WIRE_NS_PER_BYTE
    stopped_ns = result.timer.stopped_cycles() * CYCLE_NS
    paused = sum(to - start for start, to in result.case["uplink_pause_ns"])
    length = int((result.case["slots"] + 2) * config.slot_ns + stopped_ns + wire + paused + DRAIN_NS)
    final = [request.at_ns for request in result.requests if request.final]
    return max([length] + [int(at_ns + REPLY_WAIT_NS) for at_ns in final])


def header_offsets(result):
    """Largest header offset of any lane's frame in each slot, D1 with its skew, for the latency check."""
    timer = result.timer
    offsets = [0] * (result.case["slots"] + 1)
    for stream in result.streams:
        skew = abs(result.case["chips"][stream.chip].get("skew_bits", 0))
        for frame in stream.frames:
            if not timer.running(frame.start):
                continue
            slot = timer.slot_of(frame.start)
            if slot < len(offsets):
                offsets[slot] = max(offsets[slot], timer.cycle_of(frame.start) + skew)
    return offsets


def harness_json(result, restart_bits, lane_bits):
    case = result.case
    requests = []
    for request in result.requests:
        entry = {"kind": request.kind, "base": request.base, "at_ns": request.at_ns,
                 "src_mac": mac_text(request.client_mac), "src_ip": ip_text(request.client_ip),
                 "src_port": request.client_port, "frame_hex": request.frame.hex()}
        if request.kind == "register":
            entry["payload_hex"] = request.payload.hex()
        if request.anchor is not None:
            entry.update(at_ns=request.anchor.get("offset_ns", 0), reset_domain=request.anchor["domain"],
                         reset_count=request.anchor.get("count", 1), reset_edge=request.anchor.get("edge", "assert"))
        requests.append(entry)
    requests.sort(key=lambda entry: (entry["base"] != "power_up", entry["base"] == "reset", entry["at_ns"]))
    peripherals = harness_config(result.config.name)
    return {
        "version": 1,
        "config": result.config.name,
        "slot_cycles": result.config.slot_cycles,
        "slots": case["slots"],
        "sensor_period_ns": CYCLE_NS,
        "lanes_file": "lanes.bin",
        "lane_bits": lane_bits,
        "clocks": case["clocks"],
        "lanes": case["lanes"],
        "start_request_ns": case["start_ns"],
        "run_ns": run_length_ns(result),
        "master_loss": [{key: fault[key] for key in ("from_ns", "to_ns", "lock_ns", "pll_output", "reverse_ns")
                         if key in fault}
                        for fault in case["faults"] if fault["type"] == "master_loss"],
        "header_offset_cycles": header_offsets(result),
        "resets": [{key: reset[key] for key in ("domain", "at_ns", "cycles")}
                   for reset in case["resets"]],
        "uplink_pause_ns": case["uplink_pause_ns"],
        "pause_rxc": case["pause_rxc"],
        "requests": requests,
        **({"restart_bits": restart_bits} if restart_bits else {}),
        **peripherals,
    }


def main(argv):
    if len(argv) != 2:
        print("usage: python3 -m model.gen CASE.json OUTDIR", file=sys.stderr)
        return 2
    try:
        case = load_case(argv[0])
        result = simulate(case)
    except (CaseError, OSError) as error:
        print(f"model.gen: {error}", file=sys.stderr)
        return 1

    failures = (expectation_failures(case["expect"], result.reasons, case["slots"], block_words(result.events))
                + sent_or_switch_failures(case["expect"], result.events,
                                          sent_data(result.streams, result.config.slot_cycles), case["slots"])
                + data_failures(case, result))
    for failure in failures:
        print(f"model.gen: the model itself misses {failure}", file=sys.stderr)
    if failures:
        return 1

    os.makedirs(argv[1], exist_ok=True)
    restart_bits, lanes = file_lanes(result.streams)
    lane_bits = result.total_bits if restart_bits is None else restart_bits[-1] + result.total_bits - \
        result.timer.restarts[-1][0]
    write_lanes(os.path.join(argv[1], "lanes.bin"), lane_bits, lanes)
    write_expected(os.path.join(argv[1], "expected_events.bin"), result.expected())
    with open(os.path.join(argv[1], "harness.json"), "w") as handle:
        json.dump(harness_json(result, restart_bits, lane_bits), handle, indent=1)
        handle.write("\n")

    for slot in sorted(result.reasons):
        reasons = "".join(str(reason) for reason in result.reasons[slot])
        print(f"slot {slot:5d}  reasons {reasons}  words {len(result.events[slot])}")
    if result.dont_care:
        print(f"slots left unchecked around resets: {sorted(result.dont_care)}")
    for cycle, slot in result.timer.stops:
        print(f"RUN clear at cycle {cycle} in slot {slot}")
    for cycle, slot in result.timer.restarts:
        print(f"RUN set at cycle {cycle}, slot {slot} begins")
    if result.stopped_slots:
        print(f"slots without an event because a RUN clear cut them: {sorted(result.stopped_slots)}")
    for line in prediction_summary(result):
        print(line)
    if case["uplink_pause_ns"] or case["expect"].get("ring"):
        print(ring_summary(outcomes_of(result)))
    return 0


def data_failures(case, result):
    """The case's expect_data values that the model's own replies do not allow."""
    replies = {}
    for request in result.requests:
        if request.kind == "register" and request.reply is not None and not request.final:
            replies[(request.reply.session, request.reply.sequence)] = request.reply
    failures = []
    for entry in case["registers"]:
        reply = replies.get((entry.get("session"), entry.get("sequence")))
        for index, value in entry.get("expect_data", []):
            if reply is None or not reply.operations[index].accepts(OK, value):
                failures.append(f"expect_data: session {entry['session']} sequence {entry['sequence']} "
                                f"operation {index} reads {value:#x}")
    return failures


def prediction_summary(result):
    """How exactly the per-chip and counter reads are predicted."""
    counts = {}
    for request in result.requests:
        if request.kind != "register" or request.reply is None:
            continue
        for op in request.reply.operations:
            if op.check == "register reply":
                continue
            if op.status_mask == 0 and op.data_mask == 0:
                kind = "not compared"
            elif op.fields is not None and op.fields[0] != op.fields[1] or op.low is not None and op.low != op.high:
                kind = "range"
            elif op.allowed is not None:
                kind = "several values"
            elif op.data_mask == 0:
                kind = "status only"
            elif op.data_mask != 0xFFFFFFFF:
                kind = "under a mask"
            else:
                kind = "exact"
            counts.setdefault(op.check, {}).setdefault(kind, 0)
            counts[op.check][kind] += 1
    lines = []
    for check, kinds in sorted(counts.items()):
        lines.append(f"{check} reads: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if result.view.stop_ns is not None:
        lines.append(f"RUN cleared at {result.view.stop_ns:.0f} ns, events counted up to "
                     f"{result.view.records[-1].slot}")
    return lines


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
