"""Event and block header layout."""

import os

import pytest

from model.config import CaseError, load_case
from model.event import (SWITCH_OPEN_FLAGS, SWITCH_OPEN_STATUS, Block, event_mask, event_words, first_difference,
                         from_bytes, parse_event, set_drop_count, to_bytes)
from model.regs import counter_bounds
from model.run import simulate

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def test_block_words():
    block = Block(chip=5, reason=0, flags=0b1010, counter=0x12345678, status=0xC0000000,
                  data=[0x1111, 0x2222, 0x3333, 0x4444, 0x5555])
    words = block.words()
    assert words[0] == 0xB1 << 56 | 5 << 52 | 0 << 48 | 0b1010 << 44 | 2 << 32 | 5
    assert words[1] == 0xC0000000_12345678
    assert words[2] == 0x4444_3333_2222_1111
    assert words[3] == 0x0000_0000_0000_5555


def test_placeholder_keeps_counter_and_status():
    block = Block(chip=15, reason=3, flags=0, counter=7, status=0x80000080)
    assert block.words() == [0xB1 << 56 | 15 << 52 | 3 << 48, 0x80000080_00000007]


def test_event_header_and_round_trip():
    blocks = [Block(chip, 0 if chip else 1, 0, chip, 0xC0000000, [chip] * chip) for chip in range(16)]
    words = event_words(1234, blocks, flags=0b10)
    lines = sum((chip + 3) // 4 for chip in range(16))
    assert len(words) == 2 + 32 + lines
    assert words[0] == 0xEB01 << 48 | 16 << 40 | 0b10 << 32 | len(words)
    assert words[1] == 1234
    with_drops = set_drop_count(words, 3)
    assert with_drops[1] == 3 << 32 | 1234
    assert from_bytes(to_bytes(with_drops)) == with_drops
    assert to_bytes(words)[:8] == bytes([len(words), 0, 0, 0, 2, 16, 0x01, 0xEB])
    event = parse_event(with_drops)
    assert event["slot"] == 1234 and event["drop_count"] == 3 and event["flags"] == 2
    assert [b["reason"] for b in event["blocks"]] == [1] + [0] * 15
    assert event["blocks"][9]["words"] == 9 and event["blocks"][9]["lines"] == 3


def test_largest_event():
    blocks = [Block(chip, 0, 0, 0, 0xC0000000, [0] * 1140) for chip in range(16)]
    assert len(event_words(0, blocks, 0)) == 4594


def test_switch_mask_opens_the_named_fields_only():
    blocks = [Block(chip, 7, 0b0100, 100 + chip, 0xC0000000, [chip] * (chip % 3)) for chip in range(16)]
    model = event_words(5, blocks, 0b11)
    mask = event_mask(blocks, SWITCH_OPEN_STATUS, SWITCH_OPEN_FLAGS)
    assert len(mask) == len(model)
    assert first_difference(model, model, mask) is None

    def changed(index, bits):
        words = list(model)
        words[index] ^= bits
        return first_difference(words, model, mask)

    block = 2 + 2 + 2 + 1
    # status bits 0 and 3 to 15, 30 and 31, relocked and lock_lost are open
    assert changed(block + 1, 1 << 45) is None
    assert changed(block + 1, 0xC000FFF9 << 32) is None
    assert changed(block, 0b0011 << 44) is None
    # every other bit is compared
    for bit in (1, 2, 16, 29):
        assert changed(block + 1, 1 << (32 + bit)) == block + 1
    assert changed(block + 1, 1) == block + 1
    assert changed(block, 0b0100 << 44) == block
    assert changed(block, 1 << 48) == block
    assert changed(block + 2, 1) == block + 2
    assert changed(0, 1 << 32) == 0
    assert first_difference(model[:-1], model, mask) == len(model) - 1
    assert first_difference(model, model[:-1], mask) == len(model) - 1


def test_master_loss_masks_and_counter_ranges():
    result = simulate(load_case(os.path.join(CASES, "master_loss.json")))
    # loss switch in slot 5, return in slot 9, and the flags of the slot after each
    assert sorted(result.masks) == [5, 6, 9, 10]
    events = dict(result.expected())

    def open_bits(slot):
        """(open flags, open status) of every block"""
        position, out = 2, []
        for block in parse_event(events[slot])["blocks"]:
            mask = result.masks[slot]
            out.append((~mask[position] >> 44 & 0xF, ~mask[position + 1] >> 32 & 0xFFFFFFFF))
            position += 2 + block["lines"]
        return out

    assert open_bits(5) == [(SWITCH_OPEN_FLAGS, SWITCH_OPEN_STATUS)] * 16
    assert open_bits(6) == [(SWITCH_OPEN_FLAGS, 0)] * 16
    low, high = counter_bounds(result.view)
    for chip in range(16):
        # two switch slots can end as Truncated and add status bits 0 and 3 to 15, four slots the flags
        assert high[32 * chip + 0] - low[32 * chip + 0] == 2
        assert high[32 * chip + 1] - low[32 * chip + 1] == 2
        assert low[32 * chip + 2] == high[32 * chip + 2]
        assert [high[32 * chip + item] - low[32 * chip + item] for item in range(3, 19)] == [2, 0, 0] + [2] * 13
        assert high[32 * chip + 19] - low[32 * chip + 19] == 4


def test_clock_stop_in_a_header_is_refused():
    case = load_case(os.path.join(CASES, "master_loss.json"))
    case["faults"][0]["from_ns"] -= 80
    with pytest.raises(CaseError, match="header or counter word of chip 15"):
        simulate(case)


def test_frames_arriving_at_a_pause_are_flagged_with_open_fields():
    result = simulate(load_case(os.path.join(CASES, "switch_inflight.json")))
    # loss in slot 4, return in slot 7: the frames of slots 3 and 6 still arriving at the pauses
    flagged = {slot: [chip for chip in range(16) if result.reasons[slot][chip] == 7] for slot in (3, 6)}
    assert flagged[3] == [1, 3, 6, 7, 9, 12, 15]
    assert flagged[6] == [1, 2, 3, 5, 6, 7, 8, 9, 11, 12, 14, 15]
    by_slot = [{d.slot: d for d in chip} for chip in result.descriptors]
    for slot, chips in flagged.items():
        for chip in range(16):
            descriptor = by_slot[chip][slot]
            assert descriptor.frame_switch == (chip in chips)
            assert descriptor.clock_switch == (chip in chips)
    events = dict(result.expected())
    position, opened = 2, []
    for block in parse_event(events[3])["blocks"]:
        mask = result.masks[3]
        opened.append((~mask[position] >> 44 & 0xF, ~mask[position + 1] >> 32 & 0xFFFFFFFF))
        position += 2 + block["lines"]
    assert opened == [(SWITCH_OPEN_FLAGS, SWITCH_OPEN_STATUS) if chip in flagged[3] else (0, 0)
                      for chip in range(16)]
    # the event header's switch flag is the OR of the descriptors
    assert events[3][0] >> 33 & 1 == 1 and events[2][0] >> 33 & 1 == 0


def test_uncertain_frame_flag_is_refused():
    case = load_case(os.path.join(CASES, "switch_inflight.json"))
    # chip 0's slot-6 frame then ends inside the return's pause window
    case["chips"][0]["latency"] = 40
    with pytest.raises(CaseError, match="clock switch tag window"):
        simulate(case)
