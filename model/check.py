"""python3 -m model.check CASE.json OUTDIR: compare a testbench capture with the model."""

import os
import re
import struct
import sys

from .config import CaseError, load_case
from .event import first_difference, from_bytes, parse_event, read_expected, set_drop_count
from .expect import expectation_failures, sent_data, sent_or_switch_failures
from .net import PIECE_BYTES, parse_fragment, parse_frame, udp_frame
from .regs import HEADER, IN_RESET, OK, OPERATION, counter_totals, tighten_counters
from .resets import ANSWERED
from .run import simulate
from .spill import DROPPED, SENT, outcomes_of

MONITOR_LINE = re.compile(r"reset_monitor (?P<port>\w+) release (?P<release>\d+) at \d+ ps: presented in cycle "
                          r"(?P<presented>\d+), ready in cycle (?P<ready>\d+), first transfer in cycle (?P<cycle>\d+)")

SHOWN_PER_CHECK = 20


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.shown = {}

    def check(self, name, ok, message=""):
        if ok:
            self.passed += 1
            return True
        self.failed += 1
        count = self.shown.get(name, 0)
        self.shown[name] = count + 1
        if count < SHOWN_PER_CHECK:
            print(f"FAIL {name}: {message}")
        elif count == SHOWN_PER_CHECK:
            print(f"FAIL {name}: further failures of this check are counted, not shown")
        return False

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def read_frames(path):
    with open(path, "rb") as handle:
        blob = handle.read()
    frames = []
    position = 0
    while position < len(blob):
        if position + 12 > len(blob):
            raise ValueError(f"{path}: record header cut at byte {position}")
        time_ps, size = struct.unpack_from("<QI", blob, position)
        position += 12
        if position + size > len(blob):
            raise ValueError(f"{path}: frame at {time_ps} ps runs past the file")
        frames.append((time_ps, blob[position:position + size]))
        position += size
    return frames


def disturbed(case, result):
    """Whether the case can lose data datagrams or reset the transmit path,
    through its reset list or through SOFT_RESET writes. A paused link loses
    none: the packetizer holds the events and sends again what the pause cut."""
    return any(r["domain"] in ("tx", "sdram", "core") for r in result.resets)


def check_data(report, case, result, frames):
    """Headers, sequence numbers and reassembly of the data datagrams; returns {slot: words}."""
    configs = result.addresses
    config_index = 0
    expected_sequence = 0
    events = []
    pending = None
    lossy = disturbed(case, result)
    previous = None
    repeats = 0

    for time_ps, frame, fields in frames:
        # A pause that begins just after a datagram has left makes the
        # packetizer send it again under its own number.
        if frame == previous and case["uplink_pause_ns"]:
            repeats += 1
            continue
        previous = frame
        fragment = None
        try:
            fragment = parse_fragment(fields["payload"])
        except ValueError as error:
            report.check("fragment header", False, f"frame at {time_ps} ps: {error}")
            continue

        matched = None
        for index in range(config_index, len(configs)):
            if rebuild_frame(fields["payload"], configs[index], fragment["sequence"]) == frame:
                matched = index
                break
        if report.check("data frame", matched is not None,
                        f"frame at {time_ps} ps (sequence {fragment['sequence']}) differs from the frame the "
                        f"model builds for its payload under every register setting"):
            config_index = matched
        if not fragment["flags"] & 2:
            report.check("fragment size", fragment["size"] == PIECE_BYTES,
                         f"fragment at {time_ps} ps carries {fragment['size']} bytes but is not the last")

        sequence = fragment["sequence"]
        frames_lost = sequence != expected_sequence
        if frames_lost:
            report.check("datagram sequence", lossy and sequence > expected_sequence,
                         f"sequence {sequence} at {time_ps} ps, expected {expected_sequence}")
        expected_sequence = sequence + 1

        if fragment["flags"] & 1:
            if pending is not None:
                report.check("reassembly", lossy, f"event {pending['slot']} left incomplete at {time_ps} ps")
            if fragment["offset"] != 0:
                report.check("reassembly", False, f"first fragment at {time_ps} ps has offset {fragment['offset']}")
            pending = {"slot": fragment["slot"], "bytes": b"", "time": time_ps}
        if pending is None:
            report.check("reassembly", lossy, f"fragment at {time_ps} ps without a first fragment")
            continue
        if fragment["slot"] != pending["slot"] or fragment["offset"] != len(pending["bytes"]):
            # Lost frames just before this one may have taken the rest of the
            # pending event and the start of this fragment's event.
            report.check("reassembly", lossy and frames_lost,
                         f"fragment at {time_ps} ps (event {fragment['slot']}, offset {fragment['offset']}) "
                         f"does not continue event {pending['slot']} at {len(pending['bytes'])}")
            pending = None
            continue
        pending["bytes"] += fragment["piece"]
        if fragment["flags"] & 2:
            events.append((pending["slot"], pending["bytes"], pending["time"]))
            pending = None
    if pending is not None:
        report.check("reassembly", False, f"event {pending['slot']} incomplete at the end of the capture")
    if repeats:
        print(f"{repeats} data datagrams sent again after a pause")
    return events


def rebuild_frame(payload, addresses, sequence):
    return udp_frame(addresses.host_mac, addresses.dev_mac, addresses.dev_ip, addresses.host_ip,
                     addresses.data_port, addresses.host_port, payload, sequence)


def check_events(report, case, result, events):
    expected = dict(result.expected())
    slots = case["slots"]
    lossy = disturbed(case, result)
    previous = None
    reasons = {}
    words_by_slot = {}
    seen = set()
    for slot, blob, time_ps in events:
        try:
            words = from_bytes(blob)
            fields = parse_event(words)
        except ValueError as error:
            report.check("event structure", False, f"event {slot} at {time_ps} ps: {error}")
            continue
        report.check("event structure", fields["slot"] == slot,
                     f"event header slot {fields['slot']} in datagrams of event {slot}")
        if previous is not None and slot <= previous:
            report.check("event order", False, f"event {slot} after event {previous}")
            continue
        drop_count = 0 if previous is None else slot - previous - 1
        if fields["drop_count"] != drop_count:
            report.check("drop count", lossy and fields["drop_count"] < drop_count,
                         f"event {slot} drop count {fields['drop_count']}, expected {drop_count}")
        previous = slot
        if slot >= slots:
            continue
        seen.add(slot)
        reasons[slot] = [block["reason"] for block in fields["blocks"]]
        words_by_slot[slot] = [block["words"] for block in fields["blocks"]]
        if slot in result.dont_care:
            continue
        model = expected.get(slot)
        if not report.check("event content", model is not None, f"event {slot} has no model event"):
            continue
        model = set_drop_count(model, fields["drop_count"])
        mask = result.masks.get(slot)
        index = first_difference(words, model, mask)
        if index is not None:
            report.check("event content", False, describe_difference(slot, words, model, index, mask))
        else:
            report.check("event content", True)

    missing = [slot for slot in range(slots) if slot not in seen and slot not in result.dont_care
               and slot not in result.stopped_slots]
    if case["allow_drops"] or lossy:
        report.check("event count", len(seen) > 0, "no event of the run arrived")
    else:
        report.check("event count", not missing,
                     f"{len(missing)} slots never arrived: {missing[:12]}")
    return reasons, words_by_slot


def check_ring(report, result, reasons):
    """Arrivals against the spill ring bounds of the model."""
    for slot, outcome in sorted(outcomes_of(result).items()):
        if slot >= result.case["slots"] or slot in result.dont_care:
            continue
        if outcome == SENT:
            report.check("spill ring", slot in reasons, f"slot {slot} fits the ring in every timing, but never arrived")
        elif outcome == DROPPED:
            report.check("spill ring", slot not in reasons,
                         f"slot {slot} fits the ring in no timing, but arrived")


def describe_difference(slot, words, model, index, mask=None):
    if index >= min(len(words), len(model)):
        return f"event {slot} has {len(words)} words, model {len(model)}"
    text = f"event {slot} word {index} is {words[index]:#018x}, model {model[index]:#018x}"
    if mask is not None and ~mask[index] & 0xFFFFFFFFFFFFFFFF:
        text += f" outside the open bits {~mask[index] & 0xFFFFFFFFFFFFFFFF:#018x}"
    return text


def check_replies(report, case, result, frames):
    registers = [r for r in result.requests if r.kind == "register"]
    arps = [r for r in result.requests if r.kind == "arp" and r.reply_frame is not None]
    lossy = bool(case["uplink_pause_ns"]) or any(r["domain"] in ("rx", "tx", "core") for r in case["resets"])
    register_index = 0
    arp_index = 0
    for time_ps, frame, fields in frames:
        if fields["kind"] == "arp":
            ok = arp_index < len(arps) and frame == arps[arp_index].reply_frame
            while not ok and lossy and arp_index + 1 < len(arps):
                arp_index += 1
                ok = frame == arps[arp_index].reply_frame
            report.check("ARP reply", ok, f"ARP reply at {time_ps} ps matches no expected reply")
            arp_index += 1
            continue
        start = register_index
        matched = None
        while register_index < len(registers):
            request = registers[register_index]
            if request.reply is not None and reply_matches(frame, fields, request):
                matched = register_index
                break
            if not (lossy or request.outcome != ANSWERED):
                break
            register_index += 1
        if report.check("register reply", matched is not None,
                        f"reply at {time_ps} ps does not equal the model's reply to request {start}"
                        f"{operation_difference(fields, registers[start]) if start < len(registers) else ''}"):
            check_operations(report, registers[matched], fields["payload"], time_ps)
            register_index = matched + 1
        else:
            register_index = start + 1
    if not lossy:
        missing = [index for index in range(register_index, len(registers))
                   if registers[index].outcome == ANSWERED]
        report.check("register reply count", not missing,
                     f"{len(missing)} register replies never arrived, the first to request {missing[:1]}")
        report.check("ARP reply count", arp_index >= len(arps), f"{len(arps) - arp_index} ARP replies never arrived")


def check_expected_data(report, case, frames):
    """The values that a case itself gives for some operations of a request (``expect_data``), against the
    reply alone, so that a fault that the model shares with the design cannot pass."""
    for entry in case["registers"]:
        if "expect_data" not in entry:
            continue
        key = (entry["session"], entry["sequence"])
        payloads = [fields["payload"] for _, _, fields in frames if fields["kind"] == "udp"
                    and len(fields["payload"]) >= HEADER.size and HEADER.unpack_from(fields["payload"])[3:] == key]
        if not report.check("expected data", bool(payloads), f"no reply to session {key[0]} sequence {key[1]}"):
            continue
        operations = reply_operations(payloads[0])
        for index, value in entry["expect_data"]:
            if not report.check("expected data", index < len(operations),
                                f"session {key[0]} sequence {key[1]}: the reply has no operation {index}"):
                continue
            address, _, status, data = operations[index]
            report.check("expected data", status == OK and data == value,
                         f"session {key[0]} sequence {key[1]} operation {index} at {address:#06x}: status "
                         f"{status}, {data:#x}; the case expects status 0, {value:#x}")


def reply_operations(payload):
    count = (len(payload) - HEADER.size) // OPERATION.size
    return [OPERATION.unpack_from(payload, HEADER.size + index * OPERATION.size) for index in range(count)]


def check_operations(report, request, payload, time_ps):
    """The per-chip register and counter reads, one by one, against their predicted values."""
    for op, (_, _, status, data) in zip(request.reply.operations, reply_operations(payload)):
        if op.check == "register reply":
            continue
        report.check(op.check, op.accepts(status, data),
                     f"{op.label} at {op.address:#06x} ({'write' if op.opcode else 'read'}, request at "
                     f"{request.at_ns} ns, reply at {time_ps} ps): status {status}, {data:#x}; expected "
                     f"{op.expected_text()}")


def check_counter_totals(report, result, frames):
    """Sums that every snapshot must meet, from the replies to the final reads."""
    final = {(request.reply.session, request.reply.sequence): request for request in result.requests
             if request.final and request.reply is not None}
    if not final:
        return
    values = {}
    for _, _, fields in frames:
        if fields["kind"] != "udp" or len(fields["payload"]) < HEADER.size:
            continue
        _, _, _, session, sequence = HEADER.unpack_from(fields["payload"])
        if (session, sequence) in final:
            for address, opcode, status, data in reply_operations(fields["payload"]):
                if opcode == 0 and status == 0:
                    values[address] = data
    for ok, message in counter_totals(values):
        report.check("counter totals", ok, message)


def reply_matches(frame, fields, request):
    expected = request.reply_frame
    if len(frame) != len(expected) or frame[:42] != expected[:42] or fields["kind"] != "udp":
        return False
    mask = request.reply.mask()
    payload = fields["payload"]
    want = parse_frame(expected)["payload"]
    if len(payload) != len(want) or frame[42 + len(payload):-4] != expected[42 + len(want):-4]:
        return False
    reset_ops = {HEADER.size + OPERATION.size * index: op.in_reset
                 for index, op in enumerate(request.reply.operations) if op.in_reset is not False}
    position = 0
    while position < len(payload):
        if position in reset_ops:
            got = payload[position:position + OPERATION.size]
            ref = want[position:position + OPERATION.size]
            keep = mask[position:position + OPERATION.size]
            in_reset = got[:3] == ref[:3] and got[3] == IN_RESET and got[4:] == bytes(4)
            served = all((a ^ b) & k == 0 for a, b, k in zip(got, ref, keep))
            if not (in_reset if reset_ops[position] is True else in_reset or served):
                return False
            position += OPERATION.size
            continue
        if (payload[position] ^ want[position]) & mask[position]:
            return False
        position += 1
    return True


def check_monitor(report, case, outdir):
    """Reset monitor claims of the case against the testbench's log."""
    claims = list(case.get("monitor", []))
    for entry in case["registers"]:
        if "lands" in entry:
            claims.append(entry["lands"])
    if not claims:
        return
    path = os.path.join(outdir, "harness.log")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.check("reset monitor", False, f"{path}: {error}")
        return
    seen = {}
    for line in lines:
        found = MONITOR_LINE.search(line)
        if found:
            seen[(found["port"], int(found["release"]))] = {name: int(found[name])
                                                             for name in ("presented", "ready", "cycle")}
    for claim in claims:
        key = (claim["port"], claim["release"])
        if not report.check("reset monitor", key in seen,
                            f"no first transfer at {claim['port']} after its release {claim['release']}"):
            continue
        for name, value in seen[key].items():
            if name in claim:
                report.check("reset monitor", value == claim[name],
                             f"{claim['port']} release {claim['release']}: {name} in cycle {value}, "
                             f"the case says {claim[name]}")
            if claim.get("taken_when_ready") and name == "cycle":
                report.check("reset monitor", value == seen[key]["ready"],
                             f"{claim['port']} release {claim['release']}: first transfer in cycle {value}, "
                             f"the port was ready in cycle {seen[key]['ready']}")
            if name + "_max" in claim:
                report.check("reset monitor", 0 < value <= claim[name + "_max"],
                             f"{claim['port']} release {claim['release']}: {name} in cycle {value}, "
                             f"the case allows at most {claim[name + '_max']}")


def operation_difference(fields, request):
    """The first operation whose status or data differs from the model, as text."""
    payload = fields.get("payload", b"")
    if request.reply is None:
        return ", the model expects no reply to that request"
    for index, op in enumerate(request.reply.operations):
        offset = 12 + 8 * index
        if offset + 8 > len(payload):
            return f", reply ends before operation {index}"
        address, opcode, status, data = struct.unpack_from("<HBBI", payload, offset)
        if address != op.address or (status ^ op.status) & op.status_mask or (data ^ op.data) & op.data_mask:
            return (f", operation {index} at {address:#06x} answered status {status} data {data:#x}, "
                    f"model status {op.status} data {op.data:#x}")
    return ""


def split_capture(report, result, frames):
    data, other = [], []
    data_ports = {config.data_port for config in result.addresses}
    control_ports = {config.control_port for config in result.addresses}
    for time_ps, frame in frames:
        try:
            fields = parse_frame(frame)
        except ValueError as error:
            report.check("frame", False, f"frame at {time_ps} ps: {error}")
            continue
        report.check("frame", True)
        if fields["kind"] == "udp" and fields["src_port"] in data_ports:
            data.append((time_ps, frame, fields))
        elif fields["kind"] == "arp" or fields["src_port"] in control_ports:
            other.append((time_ps, frame, fields))
        else:
            report.check("frame", False, f"frame at {time_ps} ps is neither data, reply nor ARP")
    return data, other


def check_spill_drops(report, least, path):
    """The harness's spill ring line: at least this many drops for space, none at the mark."""
    line = None
    try:
        with open(path) as handle:
            line = next((text for text in handle if text.startswith("spill ring:")), None)
    except OSError as error:
        report.check("expect", False, f"spill_drops: {error}")
        return
    match = re.search(r"drops for space (\d+), at the high-water mark (\d+)", line or "")
    if not report.check("expect", match is not None, f"spill_drops: no spill ring line in {path}"):
        return
    space, mark = int(match.group(1)), int(match.group(2))
    report.check("expect", space >= least and mark == 0,
                 f"spill_drops: {space} drops for space and {mark} at the high-water mark, "
                 f"expected at least {least} and none")


def check_ring_wait(report, bound, path):
    """The harness's decoder ring line: every lane word read within bound cycles of its write."""
    line = None
    try:
        with open(path) as handle:
            line = next((text for text in handle if text.startswith("decoder rings:")), None)
    except OSError as error:
        report.check("expect", False, f"ring_wait: {error}")
        return
    match = re.search(r"largest wait (\d+) cycles", line or "")
    if not report.check("expect", match is not None, f"ring_wait: no decoder ring line in {path}"):
        return
    report.check("expect", int(match.group(1)) < bound,
                 f"ring_wait: a lane word waited {match.group(1)} cycles in its decoder ring, the room is {bound}")


def check_after_stop(report, least, result, reply_frames, events):
    """Events of slots before the case's last RUN clear that begin to leave after the reply to that clear,
    so they were still in the spill buffer or the packetizer when the timer stopped."""
    clears = [request for request in result.requests if request.kind == "register" and not request.final
              and request.reply is not None and any(op.address == 0x0005 and op.opcode == 1 and not op.data & 1
                                                    for op in request.reply.operations)]
    if not report.check("expect", bool(clears and result.timer.stops), "events_after_stop: the case clears no RUN"):
        return
    reply = clears[-1].reply
    times = [time_ps for time_ps, _, fields in reply_frames if fields["kind"] == "udp"
             and len(fields["payload"]) >= HEADER.size
             and HEADER.unpack_from(fields["payload"])[3:] == (reply.session, reply.sequence)]
    if not report.check("expect", len(times) == 1, f"events_after_stop: {len(times)} replies to the last RUN clear"):
        return
    stop_slot = result.timer.stops[-1][1]
    later = [slot for slot, _, time_ps in events if slot < stop_slot and time_ps > times[0]]
    report.check("expect", len(later) >= least,
                 f"events_after_stop: {len(later)} events leave after the reply to the last RUN clear, expected at "
                 f"least {least}")


def main(argv):
    if len(argv) != 2:
        print("usage: python3 -m model.check CASE.json OUTDIR", file=sys.stderr)
        return 2
    report = Report()
    case_path, outdir = argv
    try:
        case = load_case(case_path)
        result = simulate(case)
        expected_file = read_expected(os.path.join(outdir, "expected_events.bin"))
        capture = read_frames(os.path.join(outdir, "capture.bin"))
        replies = read_frames(os.path.join(outdir, "replies.bin"))
    except (CaseError, OSError, ValueError) as error:
        report.check("inputs", False, str(error))
        return report.finish()
    report.check("inputs", expected_file == result.expected(),
                 "expected_events.bin does not match the case, so model.gen must be run again")
    if not report.check("capture", len(capture) > 0, "capture.bin holds no frame"):
        return report.finish()

    data, _ = split_capture(report, result, capture)
    events = check_data(report, case, result, data)
    reasons, words_by_slot = check_events(report, case, result, events)
    tighten_counters(result, data, events)
    for failure in expectation_failures(case["expect"], reasons, case["slots"], words_by_slot):
        report.check("expect", False, failure)
    if "sent_or_switch" in case["expect"]:
        captured = {}
        for slot, blob, _ in events:
            try:
                captured.setdefault(slot, from_bytes(blob))
            except ValueError:
                continue
        for failure in sent_or_switch_failures(case["expect"], captured,
                                               sent_data(result.streams, result.config.slot_cycles), case["slots"]):
            report.check("expect", False, failure)
    if case["expect"]:
        report.check("expect", True)
    # expectations from the specification on slots the model leaves unchecked
    capture_expect = case.get("expect_capture", {})
    for failure in expectation_failures(capture_expect, reasons, case["slots"], words_by_slot):
        report.check("expect", False, failure)
    if capture_expect:
        report.check("expect", True)
    if "spill_drops" in case["expect"]:
        check_spill_drops(report, case["expect"]["spill_drops"], os.path.join(outdir, "harness.log"))
    if case["expect"].get("ring"):
        check_ring(report, result, reasons)
    if "ring_wait" in case["expect"]:
        check_ring_wait(report, case["expect"]["ring_wait"], os.path.join(outdir, "harness.log"))

    reply_frames = []
    for time_ps, frame in replies:
        try:
            reply_frames.append((time_ps, frame, parse_frame(frame)))
        except ValueError as error:
            report.check("reply frame", False, f"reply at {time_ps} ps: {error}")
    check_replies(report, case, result, reply_frames)
    check_expected_data(report, case, reply_frames)
    if "events_after_stop" in case["expect"]:
        check_after_stop(report, case["expect"]["events_after_stop"], result, reply_frames, events)
    check_monitor(report, case, outdir)
    check_counter_totals(report, result, reply_frames)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
