"""RUN stop and restart: frame timer, decoder, chip restarts and whole runs."""

import pytest

from model.chip import compose, file_lanes, generate
from model.config import SHORT, CaseError
from model.receive import KIND_FRAME, KIND_MISSING, Decoder, LaneReceiver
from model.run import RUN_EARLY_NS, RUN_LATE_NS, check_edges, simulate
from model.timer import FrameTimer

from .helpers import LATENCY, SLOT, chip_lanes, frames_for, short_case
from .test_chip import word_at

SLOT_NS = SHORT.slot_ns


def run_write(at_ns, sequence, bit):
    return {"at_ns": at_ns, "session": 1, "sequence": sequence, "ops": [[5, 1, bit]]}


def decode_with(timer, frames, total_bits):
    lanes = chip_lanes(frames, total_bits)
    outputs = [LaneReceiver(lanes[side], total_bits, SHORT).run() for side in (0, 1)]
    return Decoder(SHORT, outputs, lambda slot: (False, False), timer=timer).run(total_bits + 200)


# Frame timer

def test_timer_holds_the_slot_and_goes_on_with_the_next():
    timer = FrameTimer(SLOT, [(3 * SLOT + 500, False), (6 * SLOT + 77, True)])
    assert timer.slot_of(3 * SLOT + 499) == 3 and timer.running(3 * SLOT + 499)
    assert timer.slot_of(5 * SLOT) == 3 and not timer.running(5 * SLOT) and timer.cycle_of(5 * SLOT) == 0
    assert timer.slot_of(6 * SLOT + 77) == 4 and timer.cycle_of(6 * SLOT + 77) == 0
    assert timer.slot_start(4) == 6 * SLOT + 77 and timer.slot_start(5) == 7 * SLOT + 77
    assert timer.slot_last(2) == 3 * SLOT - 1 and timer.slot_last(3) is None
    assert timer.stop_of(3) == 3 * SLOT + 500
    assert timer.stops == [(3 * SLOT + 500, 3)] and timer.restarts == [(6 * SLOT + 77, 4)]
    assert timer.stopped_cycles() == 3 * SLOT - 423
    later = timer.shifted(1, 40)
    assert later.slot_start(4) == 6 * SLOT + 117


def test_timer_stopped_for_good():
    timer = FrameTimer(SLOT, [(2 * SLOT + 10, False)])
    assert timer.slot_start(3) is None and timer.slot_last(2) is None
    assert timer.slot_of(10 * SLOT) == 2
    with pytest.raises(ValueError):
        FrameTimer(SLOT, [(100, False), (50, True)])


# Decoder

def test_stop_discards_the_cut_frame_and_restart_numbers_on():
    frames = frames_for(range(10), occupancy=0.4)
    total_bits = 10 * SLOT
    # the stop falls inside frame 3, and the restart is on the chips' grid, so frame 6 is slot 4
    timer = FrameTimer(SLOT, [(3 * SLOT + 400, False), (6 * SLOT, True)])
    descriptors = decode_with(timer, frames, total_bits)
    assert [d.slot for d in descriptors][:6] == [0, 1, 2, 4, 5, 6]
    first = descriptors[3]
    assert first.kind == KIND_FRAME and first.relocked and first.counter == 6
    assert all(d.kind == KIND_FRAME and not d.relocked for d in descriptors[4:6])


def test_stop_before_the_window_leaves_the_slot_empty():
    frames = frames_for(range(8), occupancy=0.3)
    timer = FrameTimer(SLOT, [(3 * SLOT + 60, False)])
    descriptors = decode_with(timer, frames, 8 * SLOT)
    assert [d.slot for d in descriptors] == [0, 1, 2]


def test_missing_only_for_slots_that_end_while_running():
    frames = frames_for(range(3), occupancy=0.3) + [None] * 6
    timer = FrameTimer(SLOT, [(3 * SLOT + 400, False), (5 * SLOT + 300, True)])
    descriptors = decode_with(timer, frames, 9 * SLOT)
    # slot 3 is decided at its window before the stop, and no slot after it gets a Missing before the restart
    missing = [d for d in descriptors if d.kind == KIND_MISSING]
    assert [d.slot for d in missing][:3] == [3, 4, 5]
    assert missing[0].time < 3 * SLOT + 400
    assert missing[1].time == timer.slot_last(4) == 6 * SLOT + 299


@pytest.mark.parametrize("offset, acquired", [(-12, False), (8, True)])
def test_a_header_seen_while_stopped_starts_no_frame(offset, acquired):
    frames = frames_for(range(9), occupancy=0.3)
    # frame 6's header word is sent 48 cycles after its first bit, offset cycles after the restart
    restart = 6 * SLOT + LATENCY + 48 - offset
    timer = FrameTimer(SLOT, [(3 * SLOT + 400, False), (restart, True)])
    descriptors = decode_with(timer, frames, 9 * SLOT)
    slot4 = next(d for d in descriptors if d.slot == 4)
    assert (slot4.kind == KIND_FRAME and slot4.counter == 6) == acquired
    assert not any(d.slot == 3 for d in descriptors)


# Chips

def test_restart_starts_a_new_sequence_and_keeps_the_old_one_for_the_testbench():
    case = short_case(slots=6)
    restart = 3 * SLOT + 600
    total_bits, streams = generate(case, 7 * SLOT, [restart], SLOT)
    stream = streams[2]
    latency = case["chips"][2]["latency"]
    old = [f for f in stream.frames if f.run == 0]
    new = [f for f in stream.frames if f.run == 1]
    assert [f.start for f in old] == [latency + k * SLOT for k in range(4)]
    assert new[0].start == restart + latency and new[0].counter == old[-1].counter + 1
    assert word_at(stream.lanes[0], restart + latency) == 0x5555
    # the old sequence runs on past the restart in its own bit string
    begin, length, bits = stream.segments[0][0]
    assert (begin, length) == (0, restart + SLOT)
    assert word_at(bits, latency + 4 * SLOT) == 0x5555
    assert compose(stream.segments[0], [restart]) == stream.lanes[0]
    offsets, lanes = file_lanes(streams)
    assert offsets == [restart + SLOT]
    assert lanes[4] & ((1 << (restart + SLOT)) - 1) == bits


def test_d1_skew_holds_in_every_run():
    gaps = ("zero", "one", "toggle", "toggle_b")
    chips = [{"occupancy": 0.4, "gap": gaps[chip % 4], **({"skew_bits": 64} if chip == 2 else {})}
             for chip in range(16)]
    restart = 3 * SLOT + 600
    _, plain = generate(short_case(slots=6), 7 * SLOT, [restart], SLOT)
    case = short_case(slots=6, chips=chips)
    _, skewed = generate(case, 7 * SLOT, [restart], SLOT)
    for run in (0, 1):
        _, length, d0 = skewed[2].segments[0][run]
        assert d0 == plain[2].segments[0][run][2]
        assert skewed[2].segments[1][run][2] == (plain[2].segments[1][run][2] << 64) & ((1 << length) - 1)
    latency = case["chips"][2]["latency"]
    assert word_at(skewed[2].lanes[0], restart + latency) == 0x5555
    assert word_at(skewed[2].lanes[1], restart + latency + 64) == 0x5555


# Whole runs

def stop_case(**keys):
    writes = [run_write(3.45 * SLOT_NS, 2, 0), run_write(6.6 * SLOT_NS, 3, 1)]
    chips = [{"occupancy": 1.0, "length": "full", "gap": ("zero", "one", "toggle", "toggle_b")[chip % 4]}
              for chip in range(16)]
    raw = dict(slots=12, chips=chips, registers=writes)
    raw.update(keys)
    return short_case(**raw)


def test_the_cut_slot_has_no_event_and_the_next_one_counts_it():
    result = simulate(stop_case())
    assert result.timer.stops[0][1] == 3 and result.timer.restarts[0][1] == 4
    assert 3 not in result.events and result.stopped_slots == {3}
    assert sorted(result.events) == [0, 1, 2] + list(range(4, 12))
    # the lanes hold their lock on the old grid, so slot 4 is resynchronizing and data are back in slot 5
    assert set(result.reasons[4]) == {5} and set(result.reasons[5]) == {0}


def test_final_reads_after_the_case_clears_run():
    writes = [run_write(3.45 * SLOT_NS, 2, 0), run_write(6.6 * SLOT_NS, 3, 1), run_write(11.1 * SLOT_NS, 4, 0)]
    result = simulate(stop_case(slots=9, registers=writes, final_reads="all"))
    view = result.view
    assert view.stop_ns == 11.1 * SLOT_NS + RUN_LATE_NS
    assert result.stopped_slots == {3, 8} and max(result.events) == 7
    final = [request for request in result.requests if request.final]
    assert not any(op.address == 0x0005 for request in final for op in request.reply.operations)
    lanes = [op for request in final for op in request.reply.operations if op.label == "chip 4 LANE_STATUS"]
    assert lanes[0].data_mask & 0x100 and not lanes[0].data & 0x100
    centres = [op for request in final for op in request.reply.operations if op.label == "chip 4 WINDOW_CENTRES"]
    assert centres[0].data == 0 and centres[0].data_mask == 0xFFFFFFFF


def test_a_stop_at_a_frame_end_is_refused():
    # with short frames the stop window meets the commits of slot 3
    chips = [{"occupancy": 0.2} for _ in range(16)]
    writes = [run_write(3.2 * SLOT_NS - RUN_EARLY_NS, 2, 0), run_write(6.6 * SLOT_NS, 3, 1)]
    with pytest.raises(CaseError, match="decode differently"):
        simulate(short_case(slots=10, chips=chips, registers=writes))


def test_refused_combinations():
    loss = {"type": "master_loss", "from_ns": 8 * SLOT_NS + 4000, "to_ns": 9 * SLOT_NS + 4000, "lock_ns": 3000}
    with pytest.raises(CaseError, match="master loss"):
        simulate(stop_case(faults=[loss]))
    close = [run_write(3.45 * SLOT_NS, 2, 0), run_write(3.45 * SLOT_NS + 5000, 3, 1)]
    with pytest.raises(CaseError, match="apart"):
        simulate(stop_case(registers=close))
    with pytest.raises(CaseError, match="runs past"):
        simulate(stop_case(registers=[run_write(3.45 * SLOT_NS, 2, 0)]))


def test_skewed_chips_stop_and_restart_with_the_others():
    chips = [{"occupancy": 1.0, "length": "full", "max_length": 50, "skew_bits": (128, 64, 16, 0)[chip % 4],
              "gap": ("zero", "one", "toggle", "toggle_b")[chip % 4]} for chip in range(16)]
    result = simulate(stop_case(chips=chips))
    assert result.stopped_slots == {3} and sorted(result.events) == [0, 1, 2] + list(range(4, 12))
    assert set(result.reasons[4]) == {5} and set(result.reasons[5]) == {0}


def test_an_action_with_run_writes_is_refused():
    writes = [{"at_ns": 1.2 * SLOT_NS, "session": 1, "sequence": 2, "ops": [[0x0050, 1, 2], [0x0051, 1, 0x10001]]},
              run_write(3.45 * SLOT_NS, 3, 0), run_write(6.6 * SLOT_NS, 4, 1)]
    with pytest.raises(CaseError, match="ACTION"):
        simulate(stop_case(registers=writes))


def test_d0_skew_holds_in_every_run():
    chips = [{"occupancy": 0.4, "gap": ("zero", "one", "toggle", "toggle_b")[chip % 4],
              **({"skew_bits": -64} if chip == 2 else {})} for chip in range(16)]
    restart = 3 * SLOT + 600
    _, plain = generate(short_case(slots=6), 7 * SLOT, [restart], SLOT)
    case = short_case(slots=6, chips=chips)
    _, skewed = generate(case, 7 * SLOT, [restart], SLOT)
    for run in (0, 1):
        _, length, d1 = skewed[2].segments[1][run]
        assert d1 == plain[2].segments[1][run][2]
        assert skewed[2].segments[0][run][2] == (plain[2].segments[0][run][2] << 64) & ((1 << length) - 1)
    latency = case["chips"][2]["latency"]
    assert word_at(skewed[2].lanes[1], restart + latency) == 0x5555
    assert word_at(skewed[2].lanes[0], restart + latency + 64) == 0x5555


def test_lagging_header_keeps_the_edge_margin():
    # a restart puts chip 3's leading header 48 + 900 cycles into its slot, just inside the margin
    restart = [{"type": "restart", "chip": 3, "bit": 3 * SLOT + 900, "counter": 50}]
    case = short_case(slots=5, faults=restart)
    check_edges(case, SHORT, generate(case)[1])
    for skew in (16, -16):
        chips = [{"occupancy": 0.4, **({"skew_bits": skew} if chip == 3 else {})} for chip in range(16)]
        case = short_case(slots=5, chips=chips, faults=restart)
        with pytest.raises(CaseError, match="chip 3 frame 4"):
            check_edges(case, SHORT, generate(case)[1])
