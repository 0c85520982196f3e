"""Whole-run model: registers, clocks, lanes, decoders, alignment and events."""

import math
from dataclasses import dataclass, field

from . import chip as chipgen
from .align import DATA, DISABLED, MISMATCH, AlignmentController
from . import resets as reset_timing
from .config import (CASE_CLIENT, CHIPS, CLASSIFY_LATENCY, CLOCK_MARGIN_NS, CLOCK_SWITCH_NS, CONFIGS, CYCLE_NS,
                     EDGE_MARGIN, REGISTER_LATENCY_NS, REGISTER_MARGIN_NS, RX_LATENCY, CaseError)
from .event import SWITCH_OPEN_FLAGS, SWITCH_OPEN_STATUS, Block, event_mask, event_words
from .filter import FilterModel, RunStop, stage_frames
from .link import LinkModel
from .net import PIECE_BYTES, Addresses, arp_reply, arp_request, parse_ip, parse_mac, reply_frame, request_frame
from .periph import Peripherals
from .receive import Decoder, LaneReceiver
from .timer import FrameTimer
from .regs import (BIN_BASE, BIN_WORDS, CHIP_BASE, COUNTER_BASE, MASK_BASE, MASK_WORDS, COUNTER_CONTROL, COUNTER_ENTRIES, EARLY_NS, EXECUTED, FILTER_KINDS,
                   GLOBALS, LATE_NS, OP_NS, RX_EXTRA_CYCLES, ChipView, Protocol, Record, RunView, commit_cycle,
                   reset_domain, request_payload)

DONT_CARE_AFTER = {"sensor": 1, "core": 2}
# The reorder write side takes commits again three clk_sensor cycles after a release, and the model's
# commit times may be a few cycles off the design's.
FLUSH_MARGIN_CYCLES = 8
STOP_MARGIN = 3
# The chips' first clock edge after the pause of a switch, in bits (which are frame timer cycles): on a
# return to the master 12 to 23 cycles into the return slot, and at a loss within LOSS_STOP_NS of from_ns,
# because the testbench's PLL_M drops its lock at once (sensor control chapter, clock monitor).
RETURN_STOP = (12, 23)
LOSS_STOP_NS = 300
# From that edge to the cycle in which the decoders take the switch event, and from a lane word's cycle in
# the model to the cycle in which the RTL writes it into the decoder's ring, less the lane's own delay.
SWITCH_EVENT_CYCLES = 2
RING_WRITE_CYCLES = 6
# Ring words written this many cycles after the switch event carry the tag (frame decoder).
SWITCH_TAG_CYCLES = (28, 99)
# A reversal drops PLL_M's lock this long after the return to the master at most. The monitor then sets
# the select again 3 to 8 clk_lo cycles after clearing it, or 9 with a late lock synchronizer, which keeps
# the reversal in the first row of the clocks chapter's Reversals table, where the local pair stops at the
# return's own pause and starts again without the master ever reaching the outputs.
REVERSE_LATEST_NS = 240

# End of a case with final reads: slots modelled past the chips' last frame, and the request times
TAIL_SLOTS = 4
WIRE_NS_PER_BYTE = 8
# preamble, the 38-byte gap after a data datagram, headers and FCS
FRAME_OVERHEAD = 8 + 38 + 14 + 20 + 8 + 16 + 4
STOP_WINDOW_NS = 2000
COMMIT_MARGIN_NS = 1000
DRAIN_WAIT_NS = 60_000
COPY_WAIT_NS = 20_000
READ_SPACING_NS = 12_000
# 64 mask word or bin reads through the clk_sensor handshake take about 22 us
WINDOW_READ_SPACING_NS = 32_000
FINAL_SESSION = 0x00010000
FINAL_READS = ("counters", "all")
STATES = {"acquiring": 0, "aligned": 1, "disabled": 2}

# RUN writes during the run: the stop or restart lands within this window after the harness sends the
# write (the testbench measures about 0.9 us), and the model works it at both ends and in the middle.
RUN_EARLY_NS = 500
RUN_LATE_NS = 2500
RUN_SPACING_NS = 10_000


@dataclass
class Request:
    kind: str
    base: str
    at_ns: float
    client_mac: bytes
    client_ip: int
    client_port: int
    payload: bytes
    frame: bytes
    reply: object = None
    reply_frame: bytes = None
    effect_ns: float = None
    outcome: str = reset_timing.ANSWERED
    anchor: dict = None
    addresses_after: object = None
    window: tuple = None
    final: bool = False


@dataclass
class Result:
    case: dict
    config: object
    total_bits: int
    streams: list
    lane_outputs: list
    descriptors: list
    events: dict = field(default_factory=dict)
    masks: dict = field(default_factory=dict)
    reasons: dict = field(default_factory=dict)
    dont_care: set = field(default_factory=set)
    requests: list = field(default_factory=list)
    addresses: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    clock_slots: dict = field(default_factory=dict)
    classify_ns: dict = field(default_factory=dict)
    view: object = None
    stopped_slots: set = field(default_factory=set)
    timer: object = None

    def expected(self):
        return [(slot, self.events[slot]) for slot in sorted(self.events)]


def ns_to_cycles(ns):
    return int(math.floor(ns / CYCLE_NS))


# Master clock loss

def clock_slots(case, config):
    """Slot -> (clock_switch, local_clock) for every slot that a master loss touches."""
    slot_ns = config.slot_ns
    flags = {}
    losses = sorted((f for f in case["faults"] if f["type"] == "master_loss"), key=lambda f: f["from_ns"])
    ppm = max(abs(case["clocks"]["master_ppm"]), abs(case["clocks"]["lo_ppm"]))
    for number, loss in enumerate(losses):
        switch_ns = loss["from_ns"]
        back_ns = loss["to_ns"] + loss["lock_ns"] + slot_ns
        margin = CLOCK_MARGIN_NS + CLOCK_SWITCH_NS * number
        check_margin(switch_ns, switch_ns + CLOCK_SWITCH_NS, slot_ns, margin + ppm * 1e-6 * switch_ns,
                     "master_loss from_ns")
        check_margin(back_ns, back_ns, slot_ns, margin + CLOCK_SWITCH_NS + ppm * 1e-6 * back_ns,
                     "master_loss return (to_ns + lock_ns + one slot)")
        if loss["to_ns"] < switch_ns + CLOCK_SWITCH_NS:
            raise CaseError("master_loss must last past the 2 us switch time")
        first = int(switch_ns // slot_ns)
        back = int(back_ns // slot_ns) + 1
        for slot in range(first, back):
            flags[slot] = (slot == first, True)
        flags[back] = (True, flags.get(back, (False, False))[1])
        if "reverse_ns" in loss:
            check_reversal(case, loss, back)
            # The local clocks stay selected from the return slot to the end of the run.
            flags[back] = (True, True)
            for slot in range(back + 1, case["slots"] + TAIL_SLOTS + 2):
                flags[slot] = (False, True)
    return flags


def check_reversal(case, loss, back):
    """Refuse a reversal whose outcome the model does not know."""
    if loss["reverse_ns"] > REVERSE_LATEST_NS:
        raise CaseError(f"master_loss reverse_ns {loss['reverse_ns']} ns: a lock drop more than "
                        f"{REVERSE_LATEST_NS} ns after the return can change the select back more than 9 clk_lo "
                        f"cycles after the first change, where the switch has gone further")
    if back >= case["slots"]:
        raise CaseError(f"master_loss reverse_ns: the return to the master in slot {back} lies outside the "
                        f"case's {case['slots']} slots, so the reversal would not be made")


def clock_pauses(case, config):
    """(first, last) bit of the chips' first clock edge after each pause that a master loss gives: at the
    loss, and at the return to the master."""
    slot_ns = config.slot_ns
    master = case["clocks"]["master_ppm"] * 1e-6
    ppm = max(abs(case["clocks"]["master_ppm"]), abs(case["clocks"]["lo_ppm"])) * 1e-6
    pauses = []
    losses = [f for f in case["faults"] if f["type"] == "master_loss"]
    # After a loss the chips' bits fall behind the start pulse's time by pauses and the local clock's
    # offset, which the model does not follow.
    if len(losses) > 1:
        raise CaseError("the model takes one master loss per case")
    for loss in losses:
        # Up to the loss the chips count the master's cycles since the start pulse.
        pauses.append((math.floor(loss["from_ns"] / CYCLE_NS * (1 + master)),
                       math.ceil((loss["from_ns"] + LOSS_STOP_NS) / CYCLE_NS * (1 + ppm))))
        back = int((loss["to_ns"] + loss["lock_ns"] + slot_ns) // slot_ns) + 1
        pauses.append((back * config.slot_cycles + RETURN_STOP[0], back * config.slot_cycles + RETURN_STOP[1]))
    return pauses


def lane_delay_cycles(case, lane, total_ns):
    """Lowest and highest delay of a lane over the run, in whole cycles that the RTL's ring write may take
    on top of the model's word time."""
    spec = case["lanes"][lane]
    ends = [spec["delay_ps"], spec["delay_ps"] + spec["drift_ps_per_ms"] * total_ns * 1e-6]
    return math.floor(min(ends) / (CYCLE_NS * 1000)), math.ceil(max(ends) / (CYCLE_NS * 1000)) + 1


def switch_tagger(case, config, chip, events, total_ns, delays=None):
    """switch_tag(side, time) for one chip's decoder model, for switch events given as (first, last)
    decoder cycle, or None when there is no switch. delays, where given, replaces both lanes' delays."""
    if not events:
        return None
    delays = [delays or lane_delay_cycles(case, 2 * chip + side, total_ns) for side in (0, 1)]
    first_tag, last_tag = SWITCH_TAG_CYCLES

    def switch_tag(side, time):
        low, high = delays[side]
        result = False
        for first, last in events:
            since_low = time + RING_WRITE_CYCLES + low - last
            since_high = time + RING_WRITE_CYCLES + high - first
            if first_tag <= since_low and since_high <= last_tag:
                return True
            if since_high >= first_tag and since_low <= last_tag:
                result = None
        return result
    return switch_tag


def switch_events(case, config):
    """(first, last) decoder cycle of each switch event of the case's master losses. The decoder tags a run
    of events less than 100 cycles apart as one, which the model does not follow, so such cases are refused."""
    events = sorted((first + SWITCH_EVENT_CYCLES, last + SWITCH_EVENT_CYCLES)
                    for first, last in clock_pauses(case, config))
    for (_, last), (first, _) in zip(events, events[1:]):
        if first - last <= SWITCH_TAG_CYCLES[1] + 1:
            raise CaseError("two clock switches less than 100 cycles apart are not modelled")
    return events


def check_margin(first_ns, last_ns, slot_ns, margin, what):
    start = first_ns % slot_ns
    stop = start + (last_ns - first_ns)
    if start < margin or stop > slot_ns - margin:
        raise CaseError(f"{what} at {first_ns} ns lies within {margin:.0f} ns of a slot edge")


# Registers

def client_of(entry):
    return (parse_mac(entry.get("src_mac", CASE_CLIENT["mac"])), parse_ip(entry.get("src_ip", CASE_CLIENT["ip"])),
            entry.get("src_port", CASE_CLIENT["port"]))


def case_reset_window(reset):
    """Window of a reset from the case's list, which the testbench writes
    through its own register client at at_ns."""
    frame = bytes(reset_timing.CLIENT_FRAME_BYTES)
    return reset_timing.soft_reset_window(reset["domain"], reset["at_ns"], frame, frame)


def reset_entry(window):
    """A reset as the receive model and the event checks take it: from the
    earliest assertion to the latest release."""
    cycles = math.ceil((window.release_last - window.assert_first) / CYCLE_NS)
    return {"domain": window.domain, "at_ns": window.assert_first, "cycles": cycles, "soft": True, "window": window}


def request_time(entry, windows):
    """Start of a running request at the pins, or None while the reset it is
    timed to is not known yet."""
    anchor = entry.get("after_reset")
    if anchor is None:
        return entry["at_ns"]
    matching = sorted((w for w in windows if w.domain == anchor["domain"]), key=lambda w: w.assert_first)
    if len(matching) < anchor.get("count", 1):
        return None
    window = matching[anchor.get("count", 1) - 1]
    return reset_timing.anchored(window, anchor.get("offset_ns", 0), anchor.get("edge", "assert"))[1]


def anchor_window(entry, windows):
    anchor = entry["after_reset"]
    matching = sorted((w for w in windows if w.domain == anchor["domain"]), key=lambda w: w.assert_first)
    return matching[anchor.get("count", 1) - 1]


def outcome_of(entry, at_ns, frame, windows):
    """LOST, MAYBE or ANSWERED for a request under every reset around it."""
    outcomes = []
    anchored = None
    if "after_reset" in entry:
        anchored = anchor_window(entry, windows)
        if "lands" in entry:
            outcomes.append(reset_timing.landing_outcome(entry["lands"]))
        else:
            anchor = entry["after_reset"]
            exact, start = reset_timing.anchored(anchored, anchor.get("offset_ns", 0), anchor.get("edge", "assert"))
            outcomes.append(reset_timing.request_outcome(exact, start, frame))
    for window in windows:
        if window is not anchored:
            outcomes.append(reset_timing.request_outcome(window, at_ns, frame))
    for outcome in (reset_timing.LOST, reset_timing.MAYBE):
        if outcome in outcomes:
            return outcome
    return reset_timing.ANSWERED


def mark_in_reset(reply, at_ns, frame, windows):
    """Operations on a register whose domain may be in reset when they run."""
    for op in reply.operations:
        domain = reset_domain(op.address, op.opcode)
        if domain is None or op.status_mask == 0:
            continue
        states = [reset_timing.register_in_reset(w, at_ns, frame) for w in windows if w.domain == domain]
        if True in states:
            op.in_reset = True
        elif None in states:
            op.in_reset = None


def build_requests(case):
    """Every request in the order the device sees it, with replies and register effects."""
    protocol = Protocol()
    protocol.registers.peripherals = Peripherals(case["config"])
    protocol.registers.link = LinkModel(case["uplink_pause_ns"], case["pause_rxc"])
    setup = sorted((r for r in case["registers"] if "after_reset" not in r and r["at_ns"] < 0),
                   key=lambda r: r["at_ns"])
    running = [r for r in case["registers"] if "after_reset" in r or r["at_ns"] >= 0]
    requests = []
    writes = []
    windows = [case_reset_window(r) for r in case["resets"]]
    resets = []
    uncertain_session = None
    timeline = [("setup", entry) for entry in setup] + [("run", None)]
    while timeline or running:
        if timeline:
            phase, entry = timeline.pop(0)
        else:
            timed = [(request_time(r, windows), index) for index, r in enumerate(running)]
            timed = [(t, index) for t, index in timed if t is not None]
            if not timed:
                raise CaseError("a request is timed to a reset that no earlier request or case reset makes")
            _, index = min(timed)
            phase, entry = "running", running.pop(index)
        if phase == "run":
            spec = dict(case.get("run_request", {}))
            if "session" not in spec:
                if protocol.open_session is None:
                    spec.update(session=1, sequence=1, open=True)
                else:
                    spec.update(session=protocol.open_session, sequence=protocol.last_sequence + 1, open=False)
            entry = dict(spec, ops=[[0x0005, 1, 1]], at_ns=0)
        mac, ip, port = client_of(entry)
        if "payload_hex" in entry:
            payload = bytes.fromhex(entry["payload_hex"])
        else:
            payload = request_payload(entry["session"], entry["sequence"], entry["ops"], entry.get("open", False))
        before = Addresses.from_registers(protocol.registers.values)
        frame = request_frame(payload, before, mac, ip, port)
        at_ns = request_time(entry, windows) if phase == "running" else entry["at_ns"]
        if phase == "running":
            protocol.registers.link.check_request(at_ns, frame)
        outcome = outcome_of(entry, at_ns, frame, windows) if phase == "running" else reset_timing.ANSWERED
        if uncertain_session is not None and outcome != reset_timing.LOST:
            if not entry.get("open") or not 0 < (entry["session"] - uncertain_session) % (1 << 32) < 1 << 31:
                raise CaseError("the request after one that may be lost must open a newer session")
            uncertain_session = None
        if outcome == reset_timing.LOST:
            reply, effects = None, []
        else:
            protocol.registers.now_ns = at_ns if phase == "running" else None
            reply, effects = protocol.handle(payload, ip, port)
        if outcome == reset_timing.MAYBE:
            if not entry.get("open") or effects:
                raise CaseError("a request that may be lost must open its own session and only read")
            uncertain_session = entry["session"]
        after = Addresses.from_registers(protocol.registers.values)
        if phase == "setup":
            base, at_ns, effect_ns = "power_up", case["start_ns"] + entry["at_ns"], None
        elif phase == "run":
            base, at_ns, effect_ns = "power_up", case["start_ns"], None
            if not protocol.registers.values[0x0005] & 1:
                raise CaseError("the run request was not executed, so the frame timer never starts")
        else:
            base, effect_ns = "reset" if "after_reset" in entry else "start", at_ns + REGISTER_LATENCY_NS
        if reply is not None:
            mark_in_reset(reply, at_ns, frame, windows)
            lands = entry.get("lands", {})
            if lands.get("port") == reset_timing.SENSOR_PORT:
                # served from the first cycle after the release is seen in clk_core
                for op in reply.operations:
                    if reset_domain(op.address, op.opcode) == "sensor":
                        op.in_reset = lands.get("presented", lands.get("presented_max", 0)) < 1
        request = Request("register", base, at_ns, mac, ip, port, payload, frame, reply,
                          None if reply is None else reply_frame(reply.payload(), after, mac, ip, port), effect_ns,
                          outcome=outcome, anchor=entry.get("after_reset"), addresses_after=after,
                          window=None if effect_ns is None else (at_ns, effect_ns))
        requests.append(request)
        for effect in effects:
            if effect[0] == "snapshot":
                continue
            if effect[0] == "write":
                writes.append((effect_ns, effect[1], effect[2]))
            elif effect_ns is not None:
                window = reset_timing.soft_reset_window(effect[1], at_ns, frame, request.reply_frame)
                windows.append(window)
                resets.append(reset_entry(window))
            elif effect[1] != "rx":
                raise CaseError("a soft reset before the run is not modelled")
    return requests, writes, resets, protocol


# RUN stops and restarts

def run_changes(writes):
    """(send time in ns, running) of every RUN write during the run that changes the bit."""
    changes = []
    running = True
    for effect_ns, address, value in sorted(w for w in writes if w[0] is not None and w[1] == 0x0005):
        if bool(value & 1) != running:
            running = not running
            changes.append((effect_ns - REGISTER_LATENCY_NS, running))
    return changes


def run_timer(config, changes, offset_ns=None):
    """Frame timer with every change landing in the middle of its window, or change number index at
    offset_ns from the send time when offset_ns is (index, ns)."""
    middle = (RUN_EARLY_NS + RUN_LATE_NS) / 2
    cycles = []
    for number, (send_ns, running) in enumerate(changes):
        after = offset_ns[1] if offset_ns is not None and offset_ns[0] == number else middle
        cycles.append((ns_to_cycles(send_ns + after), running))
    return FrameTimer(config.slot_cycles, cycles)


def check_run_changes(case, config, changes, resets):
    """Refuse what the model does not follow together with a RUN stop."""
    if not changes:
        return
    for number in range(1, len(changes)):
        if changes[number][0] - changes[number - 1][0] < RUN_SPACING_NS:
            raise CaseError(f"RUN writes at {changes[number - 1][0]:.0f} and {changes[number][0]:.0f} ns are less "
                            f"than {RUN_SPACING_NS} ns apart")
    first_ns = changes[0][0]
    first_cycle = ns_to_cycles(first_ns)
    for fault in case["faults"]:
        if fault["type"] == "master_loss":
            raise CaseError("a master loss together with RUN stops is not modelled")
        for key in ("bit", "from_bit", "to_bit"):
            if key in fault and fault[key] >= first_cycle:
                raise CaseError(f"{fault['type']} at bit {fault[key]} after the first RUN clear is not modelled")
    for reset in resets:
        if reset["at_ns"] + reset["cycles"] * CYCLE_NS + RUN_LATE_NS >= first_ns:
            raise CaseError(f"a {reset['domain']} reset at {reset['at_ns']:.0f} ns after the first RUN clear is "
                            f"not modelled")


def total_cycles(case, config, timer):
    """Cycles of chip data: to the end of the case's last slot and one slot more (two after a restart, so
    that the slot of a final stop is whole wherever the restart lands), or one slot past a stop that ends
    the case."""
    end = timer.slot_start(case["slots"] + (2 if timer.restarts else 1))
    if end is None:
        stop, slot = timer.stops[-1]
        if case["slots"] > slot + 1:
            raise CaseError(f"slots ({case['slots']}) runs past the RUN clear in slot {slot}, which ends the case")
        end = stop + config.slot_cycles
    return end


def stop_slots(timer):
    """Slots whose events a stop can leave incomplete: the slot it cuts and the one before."""
    slots = set()
    for _, slot in timer.stops:
        slots.update((slot - 1, slot))
    return slots


def drained_ns(records, stop_ns):
    """When the last event has left at the latest: the uplink is taken as busy from each event's
    classification with that event and every later one, all assumed emitted."""
    wire = [datagram_wire_ns(record.words) for record in records]
    times = [record.ns for record in records]
    return max([stop_ns] + [at_ns + sum(wire[number:]) for number, at_ns in enumerate(times)])


def datagram_wire_ns(words):
    size = 8 * words
    pieces = -(-size // PIECE_BYTES)
    return (size + pieces * FRAME_OVERHEAD) * WIRE_NS_PER_BYTE


def final_requests(case, protocol, stop_ns, records, clear=True):
    """RUN cleared after the chips' last frame, unless the case has cleared it, then a counter snapshot once
    every event has left, the copy's status, and the reads."""
    reads = [[COUNTER_BASE + entry, 0, 0] for entry in range(COUNTER_ENTRIES)]
    if case["final_reads"] == "all":
        reads = [[CHIP_BASE + offset, 0, 0] for offset in range(256)] + reads
    for chip in case.get("final_bins", []):
        reads += [[BIN_BASE + BIN_WORDS * chip + number, 0, 0] for number in range(BIN_WORDS)]
    for chip in case.get("final_masks", []):
        reads += [[MASK_BASE + MASK_WORDS * chip + word, 0, 0] for word in range(MASK_WORDS)]
    paused = sum(high - low for low, high in case["uplink_pause_ns"])
    snapshot_ns = drained_ns(records, stop_ns) + paused + DRAIN_WAIT_NS
    schedule = [(stop_ns, [[0x0005, 1, 0]])] if clear else []
    schedule += [(snapshot_ns, [[COUNTER_CONTROL, 1, 1]]), (snapshot_ns + COPY_WAIT_NS, [[COUNTER_CONTROL, 0, 0]])]
    at_ns = snapshot_ns + COPY_WAIT_NS
    for number in range(0, len(reads), 64):
        batch = reads[number:number + 64]
        at_ns += READ_SPACING_NS
        schedule.append((at_ns, batch))
        if any(address >= MASK_BASE for address, _, _ in batch):
            at_ns += WINDOW_READ_SPACING_NS - READ_SPACING_NS
    mac, ip, port = client_of({})
    requests = []
    for sequence, (at_ns, ops) in enumerate(schedule, start=1):
        payload = request_payload(FINAL_SESSION, sequence, ops, open_session=sequence == 1)
        before = Addresses.from_registers(protocol.registers.values)
        reply, _ = protocol.handle(payload, ip, port)
        after = Addresses.from_registers(protocol.registers.values)
        requests.append(Request("register", "start", at_ns, mac, ip, port, payload,
                                request_frame(payload, before, mac, ip, port), reply,
                                reply_frame(reply.payload(), after, mac, ip, port), at_ns + REGISTER_LATENCY_NS,
                                addresses_after=after, window=(at_ns, at_ns + REGISTER_LATENCY_NS), final=True))
    return requests


def quiet_stop(records, descriptors, first_slot, timer):
    """Send time of the RUN clear, and the last event it lets through. The clear lands in slot j once every
    chip has decided its slot-j descriptor and event j - 1 has been classified, and before the slot's last
    cycle. The decoders then hand over the descriptors they hold, so event j is the last one."""
    by_slot = {record.slot: record for record in records}
    for slot in range(first_slot, max(by_slot)):
        heads = [d for chip_descriptors in descriptors for d in chip_descriptors if d.slot == slot]
        if slot - 1 not in by_slot or slot not in by_slot or len(heads) < CHIPS:
            continue
        decided = max(d.time + RX_EXTRA_CYCLES for d in heads) * CYCLE_NS
        low = max(by_slot[slot - 1].ns + LATE_NS, decided + COMMIT_MARGIN_NS)
        last = timer.slot_last(slot)
        if last is None:
            continue
        high = last * CYCLE_NS - COMMIT_MARGIN_NS - STOP_WINDOW_NS
        if low <= high:
            return (low + high) / 2, slot
    raise CaseError("final reads: no slot after the chips' last frame leaves room for clearing RUN")


def resolve_replies(requests, view):
    """Predictions of the per-chip and counter reads, and the reply frames that carry them."""
    for request in requests:
        if request.kind != "register" or request.reply is None:
            continue
        changed = False
        for index, op in enumerate(request.reply.operations):
            if op.deferred is not None and op.opcode in (0, 1):
                view.resolve(op, request.window, index)
                changed = True
        if changed:
            request.reply_frame = reply_frame(request.reply.payload(), request.addresses_after, request.client_mac,
                                              request.client_ip, request.client_port)


class TracedDecoder(Decoder):
    """Frame decoder that keeps its tracking state and window centres over time."""

    def stop(self, now):
        super().stop(now)
        self.note(now)

    def run(self, horizon):
        self.trace = [(0, "acquiring", (0, 0))]
        return super().run(horizon)

    def note(self, now):
        entry = (self.state, tuple(self.centres))
        if entry != self.trace[-1][1:]:
            self.trace.append((now,) + entry)

    def on_cycle(self, now, batch):
        super().on_cycle(now, batch)
        self.note(now)

    def on_after(self, now):
        super().on_after(now)
        self.note(now)

    def commit_frame(self, now, kind, timeout=False):
        super().commit_frame(now, kind, timeout)
        self.note(now)

    def apply_reset(self, start, cycles):
        super().apply_reset(start, cycles)
        self.note(start)


def arp_requests(case, addresses_at):
    requests = []
    for entry in case["arp"]:
        mac, ip, _ = client_of(entry)
        target = parse_ip(entry["target_ip"]) if "target_ip" in entry else None
        current = addresses_at(entry["at_ns"])
        target = current.dev_ip if target is None else target
        frame = arp_request(mac, ip, target)
        LinkModel(case["uplink_pause_ns"]).check_request(entry["at_ns"], frame)
        reply = arp_reply(current, mac, ip) if target == current.dev_ip else None
        requests.append(Request("arp", "start", entry["at_ns"], mac, ip, 0, b"", frame, None, reply))
    return requests


def register_value(writes, address, reset_value, at_ns):
    value = reset_value
    for effect_ns, written, data in writes:
        if written == address and (effect_ns is None or effect_ns <= at_ns):
            value = data
    return value


# Edge rules

def check_edges(case, config, streams, timer=None):
    slot = config.slot_cycles
    timer = timer if timer is not None else FrameTimer(slot)
    for stream in streams:
        skew = abs(case["chips"][stream.chip].get("skew_bits", 0))
        for frame in stream.frames:
            for start in (frame.start, frame.start + skew):
                # headers that come while the timer is stopped meet no window
                if not timer.running(start + RX_LATENCY):
                    continue
                phase = timer.cycle_of(start + RX_LATENCY)
                if not EDGE_MARGIN <= phase <= slot - EDGE_MARGIN:
                    raise CaseError(f"chip {stream.chip} frame {frame.index}: header at bit {start} is output "
                                    f"within {EDGE_MARGIN} cycles of a slot edge")
    for fault in case["faults"]:
        if fault["type"] in ("lane_dead", "chip_stuck"):
            chip = fault["lane"] // 2 if fault["type"] == "lane_dead" else fault["chip"]
            for edge in (fault["from_bit"], fault["to_bit"]):
                for frame in streams[chip].frames:
                    if frame.start - EDGE_MARGIN < edge < frame.start + RX_LATENCY + EDGE_MARGIN:
                        raise CaseError(f"{fault['type']} edge at bit {edge} is within {EDGE_MARGIN} cycles of "
                                        f"chip {chip}'s header at bit {frame.start}")
        if fault["type"] == "restart":
            earlier = [f.start for f in streams[fault["chip"]].frames if f.start < fault["bit"]]
            if earlier:
                offset = (fault["bit"] - earlier[-1]) % slot
                if 0 < min(offset, slot - offset) < RX_LATENCY + EDGE_MARGIN:
                    raise CaseError(f"restart at bit {fault['bit']} is within {RX_LATENCY + EDGE_MARGIN} bits of "
                                    f"the old header grid")
    # A pause of the chips' clock replaces the bit before the last one sent, which must not lie in a header
    # or counter word of either lane.
    for first, last in clock_stops(case, config):
        for stream in streams:
            skew = abs(case["chips"][stream.chip].get("skew_bits", 0))
            for frame in stream.frames:
                for start in (frame.start, frame.start + skew):
                    if first < start + 32 and start <= last:
                        raise CaseError(f"a master loss may stop the chips' clock in the header or counter word "
                                        f"of chip {stream.chip} at bit {start}")


# The run

def simulate(case):
    config = CONFIGS[case["config"]]
    slot_cycles = config.slot_cycles
    final = case.get("final_reads")
    if final is not None and final not in FINAL_READS:
        raise CaseError(f"final_reads must be one of {FINAL_READS}")
    if final is None and (case.get("final_bins") or case.get("final_masks")):
        raise CaseError("final_bins and final_masks need final_reads")
    requests, writes, soft_resets, protocol = build_requests(case)

    address_configs = []
    initial = Addresses.from_registers(register_state(writes, None))
    address_configs.append(initial)
    for effect_ns, address, _ in writes:
        if effect_ns is not None and 0x0010 <= address <= 0x0017:
            current = Addresses.from_registers(register_state(writes, effect_ns))
            if current != address_configs[-1]:
                address_configs.append(current)

    def addresses_at(at_ns):
        return Addresses.from_registers(register_state(writes, at_ns))

    requests += arp_requests(case, addresses_at)

    resets = [reset_entry(case_reset_window(r)) for r in case["resets"]] + soft_resets
    flags = clock_slots(case, config)

    changes = run_changes(writes)
    check_run_changes(case, config, changes, resets)
    timer = run_timer(config, changes)
    restarts = [cycle for cycle, _ in timer.restarts]
    total_bits, streams = chipgen.generate(case, total_cycles(case, config, timer), restarts,
                                           slot_cycles if restarts else 0)
    check_edges(case, config, streams, timer)

    sensor_resets = [(ns_to_cycles(r["at_ns"]), r["cycles"]) for r in resets if r["domain"] == "sensor"]
    dont_care = set()
    sensor_slots = set()
    core_resets = []
    for reset in resets:
        if reset["domain"] in DONT_CARE_AFTER:
            first = ns_to_cycles(reset["at_ns"]) // slot_cycles
            last = (ns_to_cycles(reset["at_ns"]) + reset["cycles"]) // slot_cycles + DONT_CARE_AFTER[reset["domain"]]
            dont_care.update(range(max(first - 1, 0), last + 1))
            if reset["domain"] == "sensor":
                sensor_slots.update(range(max(first - 1, 0), last + 1))
            if reset["domain"] == "core":
                core_resets.append((reset, last + 1))

    # With final reads the lanes are followed past their last bit, where they are low.
    tail = TAIL_SLOTS if final else 0
    model_bits = total_bits + tail * slot_cycles
    events = switch_events(case, config)
    tags = [switch_tagger(case, config, chip, events, model_bits * CYCLE_NS) for chip in range(CHIPS)]
    receive = Receive(config, model_bits, sensor_resets, flags, tags)
    lane_outputs, descriptors, traces = receive.run([stream.lanes for stream in streams], timer)
    check_run_windows(receive, streams, changes, descriptors, lane_outputs, case["slots"] + 1)

    by_slot = [{d.slot: d for d in chip_descriptors} for chip_descriptors in descriptors]
    for chip, chip_descriptors in enumerate(descriptors):
        slots = [d.slot for d in chip_descriptors]
        if len(set(slots)) != len(slots):
            raise AssertionError(f"chip {chip}: two descriptors for one slot")

    filters = filter_model(case, config, streams, descriptors, resets, sensor_slots, timer)
    cut = cut_frames(streams, descriptors, timer) if changes else []
    for request in requests:
        if request.kind != "register" or request.reply is None or request.reply.result != EXECUTED:
            continue
        for index, op in enumerate(request.reply.operations):
            if op.deferred is not None and op.deferred[0] in FILTER_KINDS:
                # Refuse ACTIONs in a case that sets RUN again, whose stage frames after the restart are not
                # followed, or whose RUN clear cuts a frame with hits, because the words of that frame that
                # passed the stage stay counted and the model does not know how many did.
                if op.deferred[0] == "action" and (timer.restarts or cut):
                    raise CaseError("an ACTION in a case that sets RUN again during the run, or whose RUN clear "
                                    f"cuts a frame with hits (chips {cut}), is not modelled")
                window = None if request.window is None else (request.window[0],
                                                              request.window[1] + index * OP_NS)
                anchor = request.anchor or {}
                core = anchor.get("domain") == "core"
                op.after_core_reset = core
                filters.host_op(op, window, anchor.get("count", 1) if core else 0)
    filters.apply_masks()

    result = Result(case, config, total_bits, streams, lane_outputs[:], descriptors, dont_care=dont_care,
                    requests=requests, addresses=address_configs, resets=resets, clock_slots=flags)
    controller = AlignmentController(CHIPS)
    candidates = [None] * CHIPS
    records = []
    enable_writes = [(t, v) for t, a, v in writes if a == 0x0006 and t is not None]
    switches = {slot for slot, (switch, _) in flags.items() if switch}
    stopped = stop_slots(timer)

    def enable_at(heads):
        classify_ns = (max(commit_cycle(d, timer) for d in heads) + CLASSIFY_LATENCY) * CYCLE_NS
        return register_value(writes, 0x0006, 0x0000FFFF, classify_ns)

    core_rebase = {rebase_slot(reset, compared, by_slot, timer, enable_at, stopped)
                   for reset, compared in core_resets}
    for slot in range(case["slots"] + tail):
        if slot in core_rebase:
            controller.reset()
            candidates = [None] * CHIPS
        heads = [chip_slots.get(slot) for chip_slots in by_slot]
        if None in heads:
            if slot >= case["slots"]:
                break
            if slot in dont_care:
                continue
            if slot in stopped:
                # The heads that a stop leaves are released without an event once the run goes on.
                controller.release(heads)
                result.stopped_slots.add(slot)
                continue
            raise AssertionError(f"slot {slot}: no descriptor from chips "
                                 f"{[c for c, d in enumerate(heads) if d is None]}")
        classify_ns = (max(commit_cycle(d, timer) for d in heads) + CLASSIFY_LATENCY) * CYCLE_NS
        result.classify_ns[slot] = classify_ns
        for effect_ns, _ in enable_writes:
            if abs(effect_ns - classify_ns) < REGISTER_MARGIN_NS:
                raise CaseError(f"CHIP_ENABLE write taking effect at {effect_ns} ns is within "
                                f"{REGISTER_MARGIN_NS} ns of the classification of slot {slot}")
        enable = register_value(writes, 0x0006, 0x0000FFFF, classify_ns)
        reasons = controller.classify(slot, heads, enable)
        blocks = [Block(chip, reason, d.flags, d.counter, d.status, d.data if reason == 0 else [],
                        d.removed if reason == 0 else 0)
                  for chip, (reason, d) in enumerate(zip(reasons, heads))]
        event_flags = any(d.local_clock for d in heads) | any(d.clock_switch for d in heads) << 1
        words = event_words(slot, blocks, event_flags)
        # A descriptor flagged by its own frame leaves the fields open that a switch slot's do. Its frame
        # was being received at a switch of the next slot, which the next slot's descriptors carry.
        switched = [slot in switches or d.frame_switch for d in heads]
        if any(d.frame_switch for d in heads) and slot not in switches and slot + 1 not in switches:
            raise AssertionError(f"slot {slot}: a frame flagged at a clock switch that is in neither this "
                                 f"slot nor the next")
        open_status = [SWITCH_OPEN_STATUS if chip_switched else 0 for chip_switched in switched]
        open_flags = [SWITCH_OPEN_FLAGS if chip_switched or slot - 1 in switches else 0
                      for chip_switched in switched]
        if slot not in dont_care and slot < case["slots"]:
            result.events[slot] = words
            result.reasons[slot] = reasons
            if any(open_flags):
                result.masks[slot] = event_mask(blocks, open_status, open_flags)
        views = chip_views(controller, candidates, reasons, heads, slot, switched, slot - 1 in switches)
        records.append(Record(slot, classify_ns, reasons, heads, views, len(words), slot in dont_care,
                              switch=switched, after_switch=slot - 1 in switches))

    result.timer = timer
    result.view = run_view(case, config, records, traces, lane_outputs, descriptors, resets, dont_care, timer)
    result.view.filter = filters
    if final:
        if changes and not changes[-1][1]:
            # the case's own RUN clear ends the run
            stop_ns = changes[-1][0] + RUN_LATE_NS
            next_slot = timer.stops[-1][1] + 1
            clear = False
        else:
            stop_ns, last_slot = quiet_stop(records, descriptors, case["slots"], timer)
            next_slot = last_slot + 1
            # nothing is classified after the stop, and the last event is classified at it
            records[:] = [record for record in records if record.slot <= last_slot]
            records[-1].ns = min(records[-1].ns, stop_ns)
            stop_traces(traces, ns_to_cycles(stop_ns))
            clear = True
        result.view.stop_ns = stop_ns
        requests += final_requests(case, protocol, stop_ns, records, clear)
        filters.finish_run(stop_ns, next_slot)
    resolve_replies(requests, result.view)
    return result


def rebase_slot(reset, compared, by_slot, timer, enable_at, stopped):
    """Slot from which the controller classifies again after a clk_core reset. The flush removes every head
    committed before the release, and a chip's first frame after it is Truncated when it began before the
    release, so each chip's state at the first compared slot is worked out for every landing."""
    window = reset["window"]
    early = ns_to_cycles(window.release_first)
    late = ns_to_cycles(window.release_last) + FLUSH_MARGIN_CYCLES

    def first_event(cycle):
        return max(min((slot for slot, d in chip.items() if commit_cycle(d, timer) > cycle), default=compared)
                   for chip in by_slot)

    def states_from(start):
        controller = AlignmentController(CHIPS)
        for slot in range(start, compared):
            heads = [chip.get(slot) for chip in by_slot]
            if None in heads:
                if slot in stopped:
                    controller.release(heads)
                continue
            controller.classify(slot, heads, enable_at(heads))
        return [(chip.state, chip.offset, chip.candidate) for chip in controller.chips]

    firsts = range(first_event(early), first_event(late) + 1)
    if firsts[-1] >= compared:
        raise CaseError(f"the first event after the clk_core reset at {window.assert_first:.0f} ns may be a "
                        f"compared slot ({firsts[-1]})")
    states = {start: states_from(start) for start in range(firsts[0], firsts[-1] + 2)}
    changed = []
    for chip in range(CHIPS):
        starts = set(firsts)
        starts.update(first + 1 for first in firsts
                      if by_slot[chip].get(first) is not None and timer.slot_start(first) is not None
                      and timer.slot_start(first) < late)
        if len({states[start][chip] for start in starts}) > 1:
            changed.append(chip)
    if changed:
        raise CaseError(f"clk_core reset at {window.assert_first:.0f} ns: the state of chips {changed} at slot "
                        f"{compared} depends on where the reset lands, so the case must move it")
    return firsts[-1]


def clock_stops(case, config):
    """Bits (first, last) of the chips that the clock pauses of each master loss may replace: the bit two
    before the first edge after each pause (clock_pauses), with STOP_MARGIN bits either side. The first edge
    comes at least one bit after from_ns, so the margin keeps a bit to spare."""
    return [(first - STOP_MARGIN, last + STOP_MARGIN) for first, last in clock_pauses(case, config)]


def filter_model(case, config, streams, descriptors, resets, sensor_slots, timer):
    stops = clock_stops(case, config)
    frames = [stage_frames(chip, descriptors[chip], streams[chip], config, sensor_slots, stops, commit_cycle, timer)
              for chip in range(CHIPS)]
    windows = {domain: [(r["at_ns"], r["at_ns"] + r["cycles"] * CYCLE_NS) for r in resets if r["domain"] == domain]
               for domain in ("sensor", "core")}
    stop_ns = [(first * CYCLE_NS, last * CYCLE_NS) for first, last in stops]
    horizon = (case["slots"] + TAIL_SLOTS + 1) * config.slot_ns
    return FilterModel(config, frames, windows["sensor"], stop_ns, windows["core"], horizon, run_stops(timer))


def run_stops(timer):
    """The timer's stops as the filter model takes them: the window in which each stop lands, the earliest
    landing of the restart after it and the slot with which the next run begins. The timer places every
    RUN write in the middle of its window."""
    half = (RUN_LATE_NS - RUN_EARLY_NS) / 2
    restarts = [cycle * CYCLE_NS - half for cycle, _ in timer.restarts]
    restarts += [None] * (len(timer.stops) - len(restarts))
    return [RunStop(cycle * CYCLE_NS - half, cycle * CYCLE_NS + half, restart, slot + 1)
            for (cycle, slot), restart in zip(timer.stops, restarts)]


def cut_frames(streams, descriptors, timer):
    """Chips with a frame that carries hits and that a RUN clear cuts: its header arrives while the timer
    runs, and its slot gets no descriptor."""
    chips = []
    for chip, (stream, chip_descriptors) in enumerate(zip(streams, descriptors)):
        slots = {descriptor.slot for descriptor in chip_descriptors}
        for frame in stream.frames:
            header = frame.start + RX_LATENCY
            if frame.data and timer.running(header) and timer.slot_of(header) not in slots:
                chips.append(chip)
                break
    return chips


class Receive:
    """Lane receivers and decoders of all chips under one frame timer."""

    def __init__(self, config, model_bits, sensor_resets, flags, switch_tags=None):
        self.config = config
        self.model_bits = model_bits
        self.sensor_resets = sensor_resets
        self.flags = flags
        self.switch_tags = switch_tags or [None] * CHIPS

    def run(self, lanes, timer, outputs=None):
        """(lane outputs, descriptors, decoder traces), with the lanes run again unless outputs are given."""
        horizon = self.model_bits + RX_LATENCY + 64
        lane_outputs, descriptors, traces = [], [], []
        for chip in range(CHIPS):
            if outputs is None:
                chip_outputs = [LaneReceiver(lanes[chip][side], self.model_bits, self.config,
                                             self.sensor_resets).run() for side in (0, 1)]
            else:
                chip_outputs = outputs[2 * chip:2 * chip + 2]
            lane_outputs += chip_outputs
            decoder = TracedDecoder(self.config, chip_outputs, lambda slot: self.flags.get(slot, (False, False)),
                                    self.sensor_resets, timer, self.switch_tags[chip])
            descriptors.append(decoder.run(horizon))
            traces.append(decoder.trace)
        return lane_outputs, descriptors, traces


def outcome(descriptors, slots):
    return [[(d.slot, d.kind, d.flags, d.counter, d.status, tuple(d.data)) for d in chip if d.slot < slots]
            for chip in descriptors]


def check_run_windows(receive, streams, changes, descriptors, lane_outputs, slots):
    """Refuse a case whose descriptors of its slots change when a stop or restart lands at either end of its
    window. A stop leaves the lanes as they are, and a restart moves the chips' new sequence with it."""
    expected = outcome(descriptors, slots)
    for number, (send_ns, running) in enumerate(changes):
        for after in (RUN_EARLY_NS, RUN_LATE_NS):
            timer = run_timer(receive.config, changes, (number, after))
            if running:
                restarts = [cycle for cycle, _ in timer.restarts]
                lanes = [[chipgen.compose(stream.segments[side], restarts) for side in (0, 1)] for stream in streams]
                _, other, _ = receive.run(lanes, timer)
            else:
                _, other, _ = receive.run(None, timer, lane_outputs)
            changed = [chip for chip in range(CHIPS) if outcome(other, slots)[chip] != expected[chip]]
            if changed:
                raise CaseError(f"RUN {'set' if running else 'clear'} sent at {send_ns:.0f} ns: chips {changed} "
                                f"decode differently when it lands {after} ns after sending, so the case must "
                                f"move it")


def stop_traces(traces, cycle):
    """Decoder traces after the RUN clear that ends a run: no decoder tracks while the timer is stopped."""
    for trace in traces:
        while len(trace) > 1 and trace[-1][0] >= cycle:
            trace.pop()
        if trace[-1][1] != "acquiring":
            trace.append((cycle, "acquiring", trace[-1][2]))


def chip_views(controller, candidates, reasons, heads, slot, switch=None, after_switch=False):
    """Register views after one classified event. Rules 2 to 6 leave the candidate as it is, so a relock
    keeps a valid candidate until the chip's next data block (the model's controller drops it at once,
    which changes no reason). A clock switch leaves the fields open that it leaves open in the event, and
    after a switch slot the state, offset and candidate too, since a relock there makes the chip acquiring."""
    views = []
    for chip, (reason, descriptor) in enumerate(zip(reasons, heads)):
        state = controller.chips[chip]
        if reason in (DATA, DISABLED):
            candidates[chip] = None
        elif reason == MISMATCH:
            candidates[chip] = state.candidate
        candidate = candidates[chip]
        view = ChipView(STATES[state.state], candidate is not None, reason, descriptor.flags, state.offset,
                        candidate or 0, descriptor.status, descriptor.counter, slot)
        if switch and switch[chip]:
            view.open = {0: 0x7 | SWITCH_OPEN_FLAGS << 8, 1: 0xFFFFFFFF, 2: 0xFFFFFFFF, 3: SWITCH_OPEN_STATUS}
        elif after_switch:
            view.open = {0: SWITCH_OPEN_FLAGS << 8}
        views.append(view)
    return views


def run_view(case, config, records, traces, lane_outputs, descriptors, resets, dont_care, timer):
    cores = sorted((r for r in resets if r["domain"] == "core"), key=lambda r: r["at_ns"])
    cleared = cores[-1]["at_ns"] if cores else None
    first_counted = 0
    core_slots = None
    if cleared is not None:
        first_counted = ns_to_cycles(cleared) // config.slot_cycles - 1
        core_slots = (first_counted, (ns_to_cycles(cleared) + cores[-1]["cycles"]) // config.slot_cycles
                      + DONT_CARE_AFTER["core"])
    uncertain = {slot for slot in dont_care if slot >= first_counted}
    losses = [f for f in case["faults"] if f["type"] == "master_loss" and (cleared is None or f["from_ns"] > cleared)]
    delays = [lambda at_ns, lane=lane: (lane["delay_ps"] + lane["drift_ps_per_ms"] * at_ns / 1e6) / 1000
              for lane in case["lanes"]]
    return RunView(records, traces, lane_outputs, descriptors, resets, delays, config.slot_ns, config.max_len,
                   config.slot_cycles,
                   allow_drops=case["allow_drops"], master_losses=len(losses),
                   master_reversals=sum(1 for f in losses if "reverse_ns" in f), uncertain_slots=uncertain,
                   cleared_before=cleared, first_counted=max(first_counted, 0), core_slots=core_slots,
                   tx_reset=any(r["domain"] == "tx" for r in resets), timer=timer)


def register_state(writes, at_ns):
    values = {address: entry[2] for address, entry in GLOBALS.items()}
    for effect_ns, address, value in writes:
        if effect_ns is None or (at_ns is not None and effect_ns <= at_ns):
            values[address] = value
    return values
