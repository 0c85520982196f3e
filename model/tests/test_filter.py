"""Mask edit rules, lists, histograms, actions and the new registers."""

import random

import pytest

from model.chip import hit_data, row_word, state_word
from model.config import SHORT, CaseError
from model.filter import (BINS, CLEAR, COMMIT, EMPTY, EXACT, FREEZE, KIND_MISSING, START, UNKNOWN, WHOLE, ChipState,
                          FilterModel, PixelList, RunStop, StageFrame, apply_action, apply_descriptor, apply_words,
                          entry_word, frame_pixels, hist_control_value, mask_frame, read_list, state_bins)
from model.regs import (IN_RESET, NO_REGISTER, OK, READ_ONLY, Predicted, Protocol, request_payload,
                        reset_domain)

HOST = (0xC0A80A01, 6000)
SLOT_NS = SHORT.slot_ns


def bank(entries=(), columns=(), extra=None):
    words = [0] * 256
    for offset, entry in enumerate(entries):
        words[offset] = entry if isinstance(entry, int) else entry_word(*entry)
    for column in columns:
        words[220 + column // 32] |= 1 << (column % 32)
    for offset, value in (extra or {}).items():
        words[offset] = value
    return words


def pixels(*entries, columns=()):
    return read_list(bank(entries, columns))


# Edit rules

def test_worked_example_of_the_masks_chapter():
    masked = mask_frame([0x0643, 0x001C, 0x00A0, 0x07DB], pixels((100, 40), (100, 502), (100, 504), columns=[7]))
    assert masked.words == [0x0641, 0x07DE]
    assert (masked.removed, masked.kept) == (3, 1)
    assert masked.after == [(100, 503, 3)]


def test_empty_list_passes_every_frame_word_for_word():
    rng = random.Random(3)
    for _ in range(200):
        data = hit_data(rng, rng.random(), SHORT.max_len)
        # a few broken words as well: bad counts, rows and columns, reserved bits
        data = data + [rng.choice([0x0000, 0xFFFF, 0x5555, 0xAAAA, row_word(600, 2), 0x2004])
                       for _ in range(rng.randint(0, 3))]
        masked = mask_frame(data, EMPTY)
        assert masked.words == data and masked.removed == masked.kept == 0


def test_isolated_pixel_removes_its_state_and_lowers_the_count():
    data = [row_word(12, 2), state_word(30, 1), state_word(60, 2)]
    masked = mask_frame(data, pixels((12, 30)))
    assert masked.words == [row_word(12, 1), state_word(60, 2)] and masked.removed == 1


def test_runs_trimmed_at_either_end_and_kept_inside():
    data = [row_word(5, 3), state_word(10, 4), state_word(20, 4), state_word(30, 4)]
    masked = mask_frame(data, pixels((5, 10), (5, 11), (5, 23), (5, 31), (5, 32)))
    assert masked.words == [row_word(5, 3), state_word(12, 2), state_word(20, 3), state_word(30, 4)]
    assert (masked.removed, masked.kept) == (3, 2)


def test_wholly_masked_row_is_removed():
    data = [row_word(5, 2), state_word(10, 2), state_word(40, 1), row_word(6, 1), state_word(3, 1)]
    masked = mask_frame(data, pixels((5, 10), (5, 11), (5, 40)))
    assert masked.words == [row_word(6, 1), state_word(3, 1)] and masked.removed == 3


def test_bitmap_masks_whole_columns_in_every_row():
    data = [row_word(1, 1), state_word(64, 1), row_word(400, 2), state_word(63, 2), state_word(64, 3)]
    masked = mask_frame(data, pixels(columns=[64]))
    assert masked.words == [row_word(400, 2), state_word(63, 1), state_word(65, 2)] and masked.removed == 3


def test_overflow_bit_is_kept_when_states_go():
    states = [state_word(10 * k, 1) for k in range(9)]
    data = [row_word(7, 9, overflow=True)] + states
    masked = mask_frame(data, pixels((7, 0), (7, 40)))
    assert masked.words[0] == row_word(7, 7, overflow=True) and len(masked.words) == 8


def test_bad_counts_pass_and_the_next_word_is_a_row():
    data = [0x0000, row_word(9, 12), row_word(9, 1), state_word(5, 1)]
    masked = mask_frame(data, pixels((9, 5)))
    assert masked.words == [0x0000, row_word(9, 12)] and masked.removed == 1


def test_run_past_the_last_column_of_the_masks_chapter():
    masked = mask_frame([row_word(1, 1), 0x11FB], pixels(columns=[1150, 1151]))
    assert masked.words == [row_word(1, 1), 0x1201] and masked.removed == 2


def test_rows_and_columns_out_of_range_are_never_masked():
    data = [row_word(8, 1), state_word(1150, 4), row_word(600, 1), state_word(5, 1)]
    masked = mask_frame(data, pixels((8, 1150), columns=[5, 1151]))
    assert masked.words == [row_word(8, 1), state_word(1152, 2), row_word(600, 1), state_word(5, 1)]
    assert masked.removed == 2


def test_row_cut_by_the_frame_end_is_written_with_the_lowered_count():
    data = [row_word(3, 5), state_word(10, 1), state_word(20, 1)]
    masked = mask_frame(data, pixels((3, 10)))
    assert masked.words == [row_word(3, 4), state_word(20, 1)]
    assert mask_frame(data, EMPTY).words == data


def test_states_going_back_leave_only_the_bitmap():
    data = [row_word(9, 3), state_word(20, 1), state_word(10, 1), state_word(30, 1),
            row_word(8, 1), state_word(40, 1)]
    masked = mask_frame(data, pixels((9, 10), (9, 20), (9, 30), (8, 40), columns=[30]))
    # (9, 20) goes, (9, 10) is below it: from there on only column 30 is masked
    assert masked.words == [row_word(9, 1), state_word(10, 1), row_word(8, 1), state_word(40, 1)]
    assert masked.removed == 2


def test_reserved_state_bits_are_kept():
    data = [row_word(3, 1), 0x2000 | state_word(10, 3)]
    assert mask_frame(data, pixels((3, 10))).words == [row_word(3, 1), 0x2000 | state_word(11, 2)]


# List rules

def test_list_length_and_end_at_an_invalid_entry():
    listed = read_list(bank([(1, 5), (1, 6), (2, 0), entry_word(3, 3, valid=False), (4, 4)]))
    assert (listed.length, listed.order_error) == (3, False)
    assert listed.masked(2, 0) and not listed.masked(4, 4)


def test_out_of_order_entry_ends_the_list_and_is_reported():
    listed = read_list(bank([(1, 5), (3, 6), (2, 0), (4, 4)]))
    assert (listed.length, listed.order_error) == (2, True)
    assert listed.masked(3, 6) and not listed.masked(2, 0)
    assert read_list(bank([(1, 5), (1, 5)])).order_error


def test_entries_out_of_range_end_the_list_without_an_error():
    for entry in ((576, 0), (0, 1152)):
        listed = read_list(bank([(1, 5), entry, (9, 9)]))
        assert (listed.length, listed.order_error) == (1, False)


def test_invalid_entry_below_the_last_ends_the_list_without_an_error():
    listed = read_list(bank([(5, 5), entry_word(1, 1, valid=False)]))
    assert (listed.length, listed.order_error) == (1, False)
    listed = read_list(bank([(5, 5), (2, 1200)]))
    assert (listed.length, listed.order_error) == (1, False)


def test_full_list_and_unused_bits():
    entries = [entry_word(row, 7) | 0x7C00F800 for row in range(220)]
    listed = read_list(bank(entries, columns=range(0, 1152, 5)))
    assert listed.length == 220 and not listed.order_error
    assert listed.masked(219, 7) and listed.masked(500, 1150) and not listed.masked(500, 1151)


# Histogram

def test_modes_zero_and_one():
    states = [(10, 2, 4), (11, 1151, 2), (600, 3, 1)]
    assert state_bins(states, 0) == {0: 2, 1: 2, 287: 1}
    assert state_bins(states, 1) == {5: 5}
    assert frame_pixels(states) == 7


def test_hist_control_mode_three_is_stored_as_two():
    assert [hist_control_value(value) for value in (0, 1, 2, 3, 7, 0xFF)] == [0, 1, 2, 2, 6, 6]


def frame(slot, data, certainty=EXACT, kind=0, start=None):
    begin = slot * SLOT_NS + 2000 if start is None else start
    return StageFrame(slot, kind, certainty, data, (begin, begin + 5000), begin + 8000,
                      (begin + 7000, (slot + 1) * SLOT_NS + 5000))


class Taken:
    def __init__(self, bits, controls=(0,) * 16, pixel_list=EMPTY, done=3):
        self.action = type("A", (), {"bits": bits, "controls": controls})()
        self.pixel_list = pixel_list
        self.done_slot = done


def test_counting_before_and_after_the_mask_and_saturation():
    data = [row_word(10, 2), state_word(8, 4), state_word(100, 1)]
    listed = pixels((10, 9), (10, 100))
    # the masked pixel (10, 9) stays inside its run and counts after the mask as well
    for mode, after, expect in ((0, False, {2: 4, 25: 1}), (0, True, {2: 4}), (1, False, {5: 5}),
                                (1, True, {5: 4}), (2, False, {5: 1}), (2, True, {4: 1})):
        state = ChipState()
        apply_action(state, Taken(CLEAR | START, (mode | after << 2,) + (0,) * 15), 0)
        masked = mask_frame(data, listed)
        item = frame(3, data)
        apply_words(state, item, masked)
        apply_descriptor(state, item, masked)
        assert {b: v for b, v in enumerate(state.bins_low) if v} == expect, (mode, after)
        assert state.frames == (1, 1) and (state.mode, state.after) == (mode, after)
    state = ChipState()
    apply_action(state, Taken(START), 0)
    state.bins_low[2] = state.bins_high[2] = 0xFFFFFFFE
    apply_words(state, frame(3, data), mask_frame(data, EMPTY))
    assert state.bins_low[2] == 0xFFFFFFFF


def test_clear_reads_zero_and_freeze_wins_over_start():
    state = ChipState()
    apply_action(state, Taken(START), 0)
    data = [row_word(1, 1), state_word(4, 1)]
    apply_words(state, frame(3, data), mask_frame(data, EMPTY))
    assert state.bins_low[1] == 1
    apply_action(state, Taken(CLEAR | FREEZE, (1,) + (0,) * 15), 0)
    assert state.bins_low == [0] * BINS and state.frames == (0, 0) and not state.counting and state.mode == 1
    apply_words(state, frame(4, data), mask_frame(data, EMPTY))
    assert state.bins_low == [0] * BINS


def test_uncertain_frames_give_ranges():
    data = [row_word(1, 1), state_word(4, 2)]
    state = ChipState()
    apply_action(state, Taken(START | COMMIT, pixel_list=pixels((1, 4))), 0)
    item = frame(3, data, certainty=WHOLE, kind=None)
    masked = mask_frame(data, state.pixel_list)
    apply_words(state, item, masked)
    apply_descriptor(state, item, masked)
    assert state.removed == (0, 1) and state.frames == (0, 1) and (state.bins_low[1], state.bins_high[1]) == (0, 2)
    apply_words(state, frame(4, data, certainty=UNKNOWN, kind=None), None)
    assert state.removed[1] is None and state.bins_high[0] is None


# Actions and the host side

def op(deferred, opcode=0, address=0):
    return Predicted(address, opcode, OK, 0, deferred=deferred)


def action_op(chips, bits, slot, controls=(0,) * 16):
    return op(("action", bits << 16 | chips, slot, controls), 1, 0x0051)


def two_chip_model(frame_data, **keys):
    frames = [[frame(slot, data) for slot, data in enumerate(frame_data)] for _ in range(2)]
    frames += [[] for _ in range(14)]
    return FilterModel(SHORT, frames, **keys)


NOISE = [row_word(4, 2), state_word(8, 1), state_word(9, 1)]


def write_list(model, chip, entries, at_ns, columns=()):
    for word, value in enumerate(bank(entries, columns)):
        if value:
            model.host_op(op(("mask", chip, word, value), 1), (at_ns, at_ns + 2000))


def test_commit_takes_effect_at_the_slot_and_swaps_the_banks():
    model = two_chip_model([NOISE] * 10)
    write_list(model, 0, [(4, 8)], 1000)
    commit = action_op(1, COMMIT, 4)
    model.host_op(commit, (2 * SLOT_NS, 2 * SLOT_NS + 2000))
    taking = model.chips[0].actions[0].takings[0]
    assert taking.position == 4 and taking.done_slot == 4
    model.apply_masks()
    lists = model.chips[0].lists_by_frame()
    assert [listed.length for listed in lists] == [0] * 4 + [1] * 6

    # the window answers status 2 while pending, then addresses the old bank
    during = op(("mask", 0, 0, 0))
    model.host_op(during, (3 * SLOT_NS, 3 * SLOT_NS + 2000))
    assert during.status == IN_RESET and during.data == 0
    after = op(("mask", 0, 0, 0))
    model.host_op(after, (6 * SLOT_NS, 6 * SLOT_NS + 2000))
    assert after.status == OK and after.data == 0

    # a second commit of the untouched bank swaps back to the empty list
    model.host_op(action_op(1, COMMIT, 8), (6 * SLOT_NS, 6 * SLOT_NS + 2000))
    model.events = None
    assert [listed.length for listed in model.chips[0].lists_by_frame()] == [0] * 4 + [1] * 4 + [0] * 2
    status = op(("chip", 0, 10))
    model.resolve(status, (9 * SLOT_NS + 6000, 9 * SLOT_NS + 8000))
    assert status.data == 0 and status.allowed is None


def test_action_naming_a_pending_chip_is_ignored_and_counted():
    model = two_chip_model([NOISE] * 10)
    model.host_op(action_op(3, START, 6), (SLOT_NS, SLOT_NS + 2000))
    model.host_op(action_op(2, CLEAR, 6), (SLOT_NS + 3000, SLOT_NS + 5000))
    model.host_op(action_op(0, CLEAR, 6), (SLOT_NS + 3000, SLOT_NS + 5000))
    model.host_op(action_op(2, 0, 6), (SLOT_NS + 3000, SLOT_NS + 5000))
    read = op(("action_status",))
    model.host_op(read, (SLOT_NS + 6000, SLOT_NS + 8000))
    model.resolve(read, (SLOT_NS + 6000, SLOT_NS + 8000))
    assert read.data == 1 << 16 | 3 and read.data_mask == 0xFFFFFFFF
    late = op(("action_status",))
    model.host_op(late, (8 * SLOT_NS + 6000, 8 * SLOT_NS + 8000))
    model.resolve(late, (8 * SLOT_NS + 6000, 8 * SLOT_NS + 8000))
    assert late.data == 1 << 16


def test_action_meeting_the_end_of_a_pending_one_is_refused():
    model = two_chip_model([NOISE] * 10)
    model.host_op(action_op(1, START, 4), (SLOT_NS, SLOT_NS + 2000))
    # the start of the frame of slot 4 has not come yet: ignored
    model.host_op(action_op(1, CLEAR, 4), (4 * SLOT_NS - 500, 4 * SLOT_NS + 1500))
    assert model.ignored == 1 and len(model.chips[0].actions) == 1
    with pytest.raises(CaseError):
        model.host_op(action_op(1, CLEAR, 4), (4 * SLOT_NS + 3000, 4 * SLOT_NS + 5000))


def test_start_and_frame_count_from_a_later_slot():
    model = two_chip_model([NOISE] * 10)
    model.host_op(action_op(1, START, 5), (SLOT_NS, SLOT_NS + 2000))
    frames = op(("chip", 0, 15))
    model.resolve(frames, (10 * SLOT_NS + 7000, 10 * SLOT_NS + 7500))
    done = op(("chip", 0, 11))
    model.resolve(done, (10 * SLOT_NS + 7000, 10 * SLOT_NS + 7500))
    assert frames.data == 5 and done.data == 5
    # while a frame's descriptor may still come, either count
    unsure = op(("chip", 0, 15))
    model.resolve(unsure, (9 * SLOT_NS + 9000, 9 * SLOT_NS + 9500))
    assert unsure.allowed == (4, 5)
    assert not model.chips[1].actions


def missing(slot):
    window = ((slot + 1) * SLOT_NS - 100, (slot + 1) * SLOT_NS + 4000)
    return StageFrame(slot, KIND_MISSING, EXACT, [], window, window[0], window)


def test_late_action_taken_at_the_next_frame_start_or_missing_descriptor():
    frames = [[frame(slot, NOISE) if slot != 6 else missing(6) for slot in range(10)] for _ in range(2)]
    model = FilterModel(SHORT, frames + [[] for _ in range(14)])
    # slot 2 has long passed: taken at the Missing descriptor of slot 6, not by the timer
    model.host_op(action_op(1, START, 2), (6 * SLOT_NS + 7000, 6 * SLOT_NS + 7500))
    taking = model.chips[0].actions[0].takings[0]
    assert taking.done_slot == 6 and taking.position == 6 and taking.shown is None
    with pytest.raises(CaseError):
        model.host_op(action_op(1, FREEZE, 2), (7 * SLOT_NS + 3000, 7 * SLOT_NS + 3500))
    # due inside the frame of slot 8, which started before it: taken at the start of slot 9
    model.host_op(action_op(2, START, 8), (8 * SLOT_NS + 8500, 8 * SLOT_NS + 9000))
    taking = model.chips[1].actions[0].takings[1]
    assert taking.done_slot == 9 and taking.position == 9


def test_frame_reaching_the_stage_after_its_slot_keeps_the_old_list():
    # the frame of slot 3 reaches the stage while the timer shows slot 4, the stage idle before it
    frames = [[frame(slot, NOISE, start=slot * SLOT_NS + (SLOT_NS + 500 if slot == 3 else 2000))
               for slot in range(8)] for _ in range(2)]
    model = FilterModel(SHORT, frames + [[] for _ in range(14)])
    write_list(model, 0, [(4, 8)], 1000)
    model.host_op(action_op(1, COMMIT, 4), (SLOT_NS, SLOT_NS + 2000))
    taking = model.chips[0].actions[0].takings[0]
    assert taking.done_slot == 4 and taking.position == 4
    assert [listed.length for listed in model.chips[0].lists_by_frame()] == [0] * 4 + [1] * 4


def test_actions_written_while_run_is_clear_are_taken_at_once():
    # RUN cleared in slot 4 after its frames, set again at 100 us, where slot 5 begins
    restart = 100000
    later = [StageFrame(slot, 0, EXACT, NOISE, (begin, begin + 5000), begin + 8000, (begin + 7000, begin + 12000))
             for slot, begin in ((slot, restart + (slot - 5) * SLOT_NS + 2000) for slot in range(5, 10))]
    frames = [[frame(slot, NOISE) for slot in range(5)] + later for _ in range(2)]
    stop = RunStop(62000, 64000, restart, 5)
    model = FilterModel(SHORT, frames + [[] for _ in range(14)], run_stops=[stop])
    write_list(model, 0, [(4, 8)], 1000)
    write_list(model, 1, [(4, 9)], 1000)

    # chip 1: a commit for slot 5 written in slot 3 is still pending at the stop
    model.host_op(action_op(2, COMMIT, 5), (3 * SLOT_NS, 3 * SLOT_NS + 2000))
    taking = model.chips[1].actions[0].takings[1]
    assert taking.position == 5 and taking.done_slot == 5 and taking.earliest < restart

    # chip 0: a commit and then a clear and start, both taken at once, none ignored
    model.host_op(action_op(1, COMMIT, 2), (75000, 77000))
    model.host_op(action_op(1, CLEAR | START, 5), (85000, 87000))
    assert model.ignored == 0 and len(model.chips[0].actions) == 2
    takings = [action.takings[0] for action in model.chips[0].actions]
    assert [(t.position, t.done_slot) for t in takings] == [(5, 5), (5, 5)]
    assert all(t.latest < restart for t in takings)
    window = op(("mask", 0, 0, 0))
    model.host_op(window, (89000, 89500))
    assert window.status == OK

    # a freeze for a slot after the next run's first waits for its frame
    model.host_op(action_op(1, FREEZE, 7), (90000, 92000))
    assert model.chips[0].actions[2].takings[0].position == 7
    model.apply_masks()
    assert [listed.length for listed in model.chips[0].lists_by_frame()] == [0] * 5 + [1] * 5
    done = op(("chip", 0, 11))
    model.resolve(done, (95000, 95500))
    assert done.data == 5


def test_repeated_clears_while_run_is_clear_leave_only_the_ignored_count_open():
    # RUN cleared in slot 4 after its frames, the run ends there; chip 0 counted slots 1 to 4
    stop = RunStop(62000, 64000, None, 5)
    model = two_chip_model([NOISE] * 5, run_stops=[stop])
    model.host_op(action_op(1, CLEAR | START, 1), (-100000, -98000))
    status = op(("action_status",))
    model.host_op(status, (80000, 82000))
    model.host_op(action_op(1, CLEAR, 0), (80000, 82800))
    # each further clear may meet the end of the one before: taken or ignored, the histogram is the same
    for number in range(15):
        model.host_op(action_op(1, CLEAR, 0), (80000, 83600 + 800 * number))
    assert len(model.chips[0].actions) == 17 and model.ignored_open
    later = op(("action_status",))
    model.host_op(later, (100000, 102000))

    # reads once every op has been through the host side
    counted = op(("bin", 0, 2))
    model.resolve(counted, (70000, 72000))
    assert counted.data == 8
    model.resolve(status, (80000, 82000))
    model.resolve(later, (100000, 102000))
    # the sixteenth clear may still wait for a free generation, so chip 0's pending bit is open too
    assert status.data_mask == 0xFFFFFFFF and later.data_mask == 0xFF00FFFE and later.data == 0
    frames = op(("chip", 0, 15))
    model.resolve(frames, (100000, 102000))
    assert frames.data == 0 and frames.allowed is None
    cleared = op(("bin", 0, 2))
    model.resolve(cleared, (100000, 102000))
    assert cleared.data == 0 and cleared.allowed is None

    # a repeat that would change the chip is still refused: another mode, or a commit
    with pytest.raises(CaseError):
        model.host_op(action_op(1, CLEAR, 0, (4,) * 16), (80000, 96000))
    commits = two_chip_model([NOISE] * 5, run_stops=[stop])
    commits.host_op(action_op(1, COMMIT, 0), (80000, 82000))
    with pytest.raises(CaseError):
        commits.host_op(action_op(1, COMMIT, 0), (80000, 82800))


def test_clear_behind_fifteen_in_a_burst_may_wait_for_the_sweep():
    # RUN cleared in slot 4 after its frames and not set again
    model = two_chip_model([NOISE] * 5, run_stops=[RunStop(62000, 64000, None, 5)])
    begin = 70000
    for clear in range(16):
        model.host_op(action_op(1, CLEAR, 0), (begin + 2500 * clear, begin + 2500 * clear + 500))
    takings = [action.takings[0] for action in model.chips[0].actions]
    assert model.ignored == 0 and len(takings) == 16
    assert all(taking.latest < taking.earliest + 3000 for taking in takings[:15])
    assert takings[15].latest > takings[0].latest + 5 * SLOT_NS
    # whether an ACTION meanwhile is ignored is not predicted, and ACTION_STATUS leaves chip 0 open
    after = begin + 2500 * 16
    read = op(("action_status",))
    model.host_op(read, (after, after + 500))
    model.resolve(read, (after, after + 500))
    assert read.data_mask & 1 == 0
    with pytest.raises(CaseError):
        model.host_op(action_op(1, START, 0), (after, after + 500))


def test_clear_that_may_wait_past_its_frame_start_is_refused():
    # fifteen clears while RUN is clear, and one more for the slot the restart begins with
    restart = 104000
    later = [StageFrame(slot, 0, EXACT, NOISE, (begin, begin + 5000), begin + 8000, (begin + 7000, begin + 12000))
             for slot, begin in ((slot, restart + (slot - 5) * SLOT_NS + 2000) for slot in range(5, 10))]
    frames = [[frame(slot, NOISE) for slot in range(5)] + later for _ in range(2)]
    model = FilterModel(SHORT, frames + [[] for _ in range(14)], run_stops=[RunStop(62000, 64000, restart, 5)])
    for clear in range(15):
        model.host_op(action_op(1, CLEAR, 0), (70000 + 2100 * clear, 70500 + 2100 * clear))
    with pytest.raises(CaseError):
        model.host_op(action_op(1, CLEAR, 6), (102000, 102500))
    # a start is not held
    model.host_op(action_op(1, START, 6), (102000, 102500))
    assert model.chips[0].actions[-1].takings[0].done_slot == 6


def test_action_near_a_run_clear_is_refused():
    model = two_chip_model([NOISE] * 5, run_stops=[RunStop(62000, 64000, 100000, 5)])
    with pytest.raises(CaseError):
        model.host_op(action_op(1, COMMIT, 2), (63000, 63500))


def test_read_during_a_frame_that_changes_it_is_refused():
    model = two_chip_model([NOISE] * 10)
    write_list(model, 0, [(4, 8)], 1000)
    model.host_op(action_op(1, COMMIT, 2), (SLOT_NS - 9000, SLOT_NS - 8000))
    removed = op(("chip", 0, 12))
    with pytest.raises(CaseError):
        model.resolve(removed, (5 * SLOT_NS + 3000, 5 * SLOT_NS + 3500))
    kept = op(("chip", 0, 13))
    model.resolve(kept, (5 * SLOT_NS + 3000, 5 * SLOT_NS + 3500))
    assert kept.data == 0
    quiet = op(("chip", 0, 12))
    model.resolve(quiet, (10 * SLOT_NS + 7000, 10 * SLOT_NS + 7500))
    assert quiet.data == 8


# Registers

def send(protocol, sequence, operations):
    reply, _ = protocol.handle(request_payload(1, sequence, operations, sequence == 1), *HOST)
    return reply.operations


def test_new_registers_and_windows_at_the_register_port():
    protocol = Protocol()
    ops = send(protocol, 1, [[0x0000, 0, 0], [0x0050, 1, 7], [0x0050, 0, 0], [0x0051, 0, 0], [0x010E, 1, 7],
                             [0x0051, 1, 0x3FFFFF], [0x0052, 1, 5], [0x010E, 0, 0], [0x011E, 0, 0], [0x010C, 1, 1],
                             [0x1000, 1, 9], [0x2000, 1, 1], [0x4000, 0, 0], [0x010F, 0, 0]])
    assert ops[0].data == 0x0DA00101
    assert [(o.status, o.data) for o in ops[1:5]] == [(OK, 7), (OK, 7), (OK, 0), (OK, 6)]
    assert ops[5].status == OK and ops[5].data == 0 and ops[5].deferred == ("action", 0xFFFFF, 7, (6,) + (0,) * 15)
    assert ops[6].status == READ_ONLY and ops[6].deferred == ("action_status",)
    assert [(o.status, o.data) for o in ops[7:9]] == [(OK, 6), (OK, 0)]
    assert ops[9].status == READ_ONLY and ops[9].deferred == ("chip", 0, 12)
    assert ops[10].deferred == ("mask", 0, 0, 9) and ops[11].status == READ_ONLY
    assert ops[12].status == NO_REGISTER and ops[13].deferred == ("chip", 0, 15)


def test_reset_domains_of_the_new_addresses():
    assert reset_domain(0x010A) == reset_domain(0x01FF) == "sensor"
    assert reset_domain(0x010E) is None and reset_domain(0x0052) is None
    assert reset_domain(0x1005) == "sensor" and reset_domain(0x1005, 1) is None
    assert reset_domain(0x2005, 1) == "sensor"


def test_pixel_status_fields():
    state = ChipState(pixel_list=PixelList(frozenset({(1, 1)}), 0, 1, True), bank=1, counting=True, mode=2,
                      after=True)
    assert state.pixel_status() == 1 | 1 << 8 | 1 << 9 | 1 << 16 | 2 << 17 | 1 << 19
