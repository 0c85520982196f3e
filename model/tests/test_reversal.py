"""A return to the master reversed by PLL_M's loss of lock."""

import copy
import os

import pytest

from model.config import CaseError, load_case
from model.event import parse_event
from model.expect import sent_data, sent_or_switch_failures
from model.regs import counter_bounds, global_entry
from model.run import simulate

from .helpers import short_case

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
SLOT_NS = 12800


def loss(**extra):
    # switch in slot 3, return qualified inside slot 5, back at the start of slot 6
    return dict({"type": "master_loss", "from_ns": 3 * SLOT_NS + 4000, "to_ns": 4 * SLOT_NS + 4000,
                 "lock_ns": 3000}, **extra)


def event_flags(result, slot):
    return result.events[slot][0] >> 32 & 0xFF


def test_reversed_return_stays_local():
    plain = simulate(short_case(slots=10, faults=[loss()], final_reads="counters"))
    reversed_ = simulate(short_case(slots=10, faults=[loss(reverse_ns=100)], final_reads="counters"))
    # the same pauses and reasons, and the local clocks from the return slot on
    assert reversed_.reasons == plain.reasons
    for slot in range(10):
        assert reversed_.reasons[slot] == [7 if slot in (3, 6) else 0] * 16, slot
        assert event_flags(plain, slot) == {3: 3, 4: 1, 5: 1, 6: 2}.get(slot, 0), slot
        assert event_flags(reversed_, slot) == {3: 3, 4: 1, 5: 1, 6: 3}.get(slot, 1 if slot > 6 else 0), slot
        for block in parse_event(reversed_.events[slot])["blocks"]:
            assert block["flags"] >> 3 & 1 == (3 <= slot), slot
    # power-up return, loss, return and its reversal
    assert counter_bounds(plain.view)[0][global_entry(3)] == 3
    low, high = counter_bounds(reversed_.view)
    assert low[global_entry(3)] == high[global_entry(3)] == 4


def test_reversal_case_flags_the_frames_in_flight():
    result = simulate(load_case(os.path.join(CASES, "reversal.json")))
    flagged = [chip for chip in range(16) if result.reasons[6][chip] == 7]
    assert flagged == [1, 2, 3, 5, 6, 7, 8, 9, 11, 12, 14, 15]
    by_slot = [{d.slot: d for d in chip} for chip in result.descriptors]
    for chip in range(16):
        assert by_slot[chip][6].frame_switch == (chip in flagged)
        assert by_slot[chip][7].clock_switch and by_slot[chip][7].local_clock
        assert by_slot[chip][8].local_clock and not by_slot[chip][8].clock_switch


def test_sent_or_switch_rejects_a_changed_word_and_other_reasons():
    result = simulate(load_case(os.path.join(CASES, "reversal.json")))
    sent = sent_data(result.streams, result.config.slot_cycles)
    expect = {"sent_or_switch": [6, 7]}
    assert sent_or_switch_failures(expect, result.events, sent, 10) == []

    # chip 0 keeps its data in slot 6: one bit off in its first data word
    events = copy.deepcopy(result.events)
    words = events[6]
    assert words[2] >> 48 & 0xF == 0
    words[4] ^= 1 << 3
    failures = sent_or_switch_failures(expect, events, sent, 10)
    assert failures == ["expect sent_or_switch: slot 6 chip 0 reason 0 block of 116 words differs from the 116 "
                        "words sent, first at word 0"]

    # chip 0 as a format error placeholder, and chip 1's placeholder without clock_switch
    events = copy.deepcopy(result.events)
    words = events[6]
    lines = words[2] >> 32 & 0xFFF
    words[2] = words[2] & ~(0xF << 48) & ~(0xFFF << 32) & ~0xFFFF | 3 << 48
    del words[4:4 + lines]
    words[0] -= lines
    assert words[4] >> 48 & 0xF == 7
    words[4] &= ~(0x4 << 44)
    failures = sent_or_switch_failures(expect, events, sent, 10)
    assert failures == ["expect sent_or_switch: slot 6 chip 0 has reason 3",
                        "expect sent_or_switch: slot 6 chip 1 reason 7 without clock_switch (flags 0x8)"]


def test_late_reversal_is_refused():
    with pytest.raises(CaseError, match="more than 9 clk_lo cycles"):
        simulate(short_case(slots=10, faults=[loss(reverse_ns=241)]))
    simulate(short_case(slots=10, faults=[loss(reverse_ns=240)]))


def test_reversal_after_the_run_is_refused():
    with pytest.raises(CaseError, match="outside the case's 6 slots"):
        simulate(short_case(slots=6, faults=[loss(reverse_ns=0)]))


def test_second_loss_is_refused():
    second = {"type": "master_loss", "from_ns": 8 * SLOT_NS + 4000, "to_ns": 9 * SLOT_NS + 4000, "lock_ns": 3000}
    with pytest.raises(CaseError, match="one master loss per case"):
        simulate(short_case(slots=12, faults=[loss(reverse_ns=40), second]))


def test_unknown_pll_output_and_negative_reversal_are_refused():
    with pytest.raises(CaseError, match="pll_output must be one of"):
        short_case(slots=10, faults=[loss(pll_output="stopped")])
    with pytest.raises(CaseError, match="reverse_ns must not be negative"):
        short_case(slots=10, faults=[loss(reverse_ns=-10)])
