"""Chip streams: frame layout, hit data rules, gaps, faults and lanes.bin."""

import random

import pytest

from model.chip import (chip_frames, frame_words, gap_bits, generate, hit_data, lane_list, read_lanes,
                        write_lanes)
from model.config import FULL, HEADER, SHORT, TRAILER

from .helpers import short_case


def word_at(bits, position):
    return (bits >> position) & 0xFFFF


@pytest.mark.parametrize("config", [SHORT, FULL])
def test_hit_data_rules(config):
    rng = random.Random(3)
    for occupancy in (0.0, 0.2, 0.7, 1.0):
        for _ in range(40):
            data = hit_data(rng, occupancy, config.max_len)
            assert len(data) <= 2 * config.max_len
            index = 0
            previous_row = -1
            while index < len(data):
                row = data[index]
                states, number, overflow = row & 0xF, (row >> 4) & 0x7FF, row >> 15
                assert 1 <= states <= 9 and number < 576 and number > previous_row
                assert not overflow or states == 9
                columns = [(word >> 2) & 0x7FF for word in data[index + 1:index + 1 + states]]
                assert len(columns) == states and columns == sorted(set(columns))
                assert all(word >> 13 == 0 and column < 1152
                           for word, column in zip(data[index + 1:index + 1 + states], columns))
                previous_row = number
                index += 1 + states


def test_frame_layout_and_filler():
    data = [0x0101, 0x0004, 0x0202, 0x0010, 0x0014]
    length, (d0, d1) = frame_words(0x00070009, data)
    assert length == 3
    assert d0 == [HEADER, 0x0009, 3, 0x0101, 0x0202, 0x0014, TRAILER]
    assert d1 == [HEADER, 0x0007, 3, 0x0004, 0x0010, 0x0000, TRAILER]
    length, (d0, d1) = frame_words(1, data[:4])
    assert length == 2 and d1[-2] != 0 and len(d0) == len(d1) == 6


def test_lsb_first():
    _, streams = generate(short_case(slots=2))
    chip = streams[0]
    start = chip.frames[0].start
    bits = chip.lanes[0]
    assert [bits >> (start + i) & 1 for i in range(4)] == [1, 0, 1, 0]
    assert word_at(bits, start) == HEADER
    assert word_at(bits, start + 16) == chip.frames[0].counter & 0xFFFF
    assert word_at(chip.lanes[1], start + 16) == chip.frames[0].counter >> 16


@pytest.mark.parametrize("gap, word", [("zero", 0x0000), ("one", 0xFFFF), ("toggle", 0x5555), ("toggle_b", 0xAAAA)])
def test_gap_words(gap, word):
    header = 160
    bits = gap_bits(gap, 0, header, header)
    for position in range(header - 16, -1, -16):
        assert word_at(bits, position) == word


def test_stream_gaps_in_phase():
    case = short_case(slots=3)
    _, streams = generate(case)
    for stream in streams:
        gap = case["chips"][stream.chip]["gap"]
        frame = stream.frames[1]
        before = frame.start - 16
        expected = {"zero": 0x0000, "one": 0xFFFF, "toggle": 0x5555, "toggle_b": 0xAAAA}[gap]
        assert word_at(stream.lanes[0], before) == expected
        assert word_at(stream.lanes[1], before) == expected


def test_counter_faults():
    case = short_case(slots=8, faults=[{"type": "counter_jump", "chip": 2, "frame": 3, "delta": -5},
                                       {"type": "counter_flip", "chip": 4, "frame": 2, "bit": 31}])
    case["chips"][2]["counter_start"] = 100
    frames = chip_frames(case, 2, 8 * SHORT.slot_cycles)
    assert [f.counter for f in frames[:6]] == [100, 101, 102, 98, 99, 100]
    frames = chip_frames(case, 4, 8 * SHORT.slot_cycles)
    assert [f.counter for f in frames[:4]] == [0, 1, 0x80000002, 3]


def test_truncate_and_restart():
    slot = SHORT.slot_cycles
    faults = [{"type": "truncate", "chip": 1, "frame": 2, "words": 5},
              {"type": "restart", "chip": 5, "bit": 3 * slot + 500, "counter": 0xABCD0000}]
    case = short_case(slots=6, faults=faults)
    _, streams = generate(case)
    frame = streams[1].frames[2]
    assert word_at(streams[1].lanes[0], frame.start + 64) == frame.words[0][4]
    assert case["chips"][1]["gap"] == "one" and word_at(streams[1].lanes[0], frame.start + 80) == 0xFFFF
    starts = [f.start for f in streams[5].frames]
    assert 3 * slot + 500 in starts and 3 * slot + 500 + slot in starts
    restarted = streams[5].frames[starts.index(3 * slot + 500)]
    assert restarted.counter == 0xABCD0000
    assert word_at(streams[5].lanes[1], restarted.start + 16) == 0xABCD


def test_dead_lane_and_stuck_chip():
    faults = [{"type": "lane_dead", "lane": 3, "from_bit": 1000, "to_bit": 3000, "level": 1},
              {"type": "chip_stuck", "chip": 6, "from_bit": 1500, "to_bit": 2500, "level": 0}]
    _, streams = generate(short_case(slots=4, faults=faults))
    assert (streams[1].lanes[1] >> 1000) & ((1 << 2000) - 1) == (1 << 2000) - 1
    assert streams[1].lanes[0] >> 1000 & ((1 << 2000) - 1) != (1 << 2000) - 1
    for side in (0, 1):
        assert (streams[6].lanes[side] >> 1500) & ((1 << 1000) - 1) == 0


def test_lanes_file(tmp_path):
    total_bits, streams = generate(short_case(slots=2))
    path = tmp_path / "lanes.bin"
    write_lanes(path, total_bits, lane_list(streams))
    blob = path.read_bytes()
    assert blob[:16] == b"LANE" + (1).to_bytes(4, "little") + (32).to_bytes(4, "little") + \
        total_bits.to_bytes(4, "little")
    assert len(blob) == 16 + 32 * ((total_bits + 7) // 8)
    first = streams[0].frames[0].start
    assert blob[16 + first // 8] >> (first % 8) & 1 == 1
    assert read_lanes(path) == (total_bits, lane_list(streams))


def test_occupancy_steps():
    chips = [{"occupancy": 1.0, "occupancy_steps": [[4, 0.0]]} for _ in range(16)]
    case = short_case(chips=chips)
    frames = chip_frames(case, 3, (case["slots"] + 1) * SHORT.slot_cycles)
    assert all(len(frame.data) > 0 for frame in frames[:4])
    assert all(len(frame.data) == 0 for frame in frames[4:])
    with pytest.raises(ValueError):
        short_case(chips=[{"occupancy_steps": [[4, 0.1], [2, 0.5]]}] * 16)


@pytest.mark.parametrize("config", [SHORT, FULL])
def test_filled_frames(config):
    rng = random.Random(5)
    for _ in range(200):
        data = hit_data(rng, 0.3, config.max_len, filled=True)
        assert len(data) == 2 * config.max_len
        length, (d0, d1) = frame_words(1, data)
        assert length == config.max_len and d1[-2] == data[-1]
    chips = [{"length": "filled", "max_length": 40}] * 16
    frames = chip_frames(short_case(chips=chips), 4, 10 * SHORT.slot_cycles)
    assert all(len(frame.data) == 80 and frame.length == 40 for frame in frames)


def test_skew_either_way():
    chips = [{"occupancy": 0.4, "gap": ("zero", "one", "toggle", "toggle_b")[chip % 4],
              "skew_bits": {1: 48, 2: -80}.get(chip, 0)} for chip in range(16)]
    _, plain = generate(short_case(slots=4))
    _, skewed = generate(short_case(slots=4, chips=chips))
    total_bits = 5 * SHORT.slot_cycles
    mask = (1 << total_bits) - 1
    assert skewed[1].lanes == [plain[1].lanes[0], (plain[1].lanes[1] << 48) & mask]
    assert skewed[2].lanes == [(plain[2].lanes[0] << 80) & mask, plain[2].lanes[1]]
    frame = skewed[2].frames[1]
    assert word_at(skewed[2].lanes[1], frame.start) == HEADER
    assert word_at(skewed[2].lanes[0], frame.start + 80) == HEADER
    for skew in (129, -129):
        with pytest.raises(ValueError):
            short_case(chips=[{"skew_bits": skew}] * 16)
