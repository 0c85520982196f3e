"""Case expectations on the per-slot reasons and block word counts."""

from model.event import Block, event_words
from model.expect import block_words, expectation_failures


def test_all_from_slot():
    clean = [0] * 16
    reasons = {slot: clean for slot in (0, 1, 3, 4, 5)}
    assert expectation_failures({"all_from_slot": 3}, reasons, 6) == []
    failures = expectation_failures({"all_from_slot": 1}, reasons, 6)
    assert len(failures) == 1 and "[2]" in failures[0]


def test_data_blocks():
    expect = {"data_blocks": {"chips": [0, 5, 9], "words": 116}}
    reasons = {slot: [0] * 16 for slot in range(4)}
    words = {slot: [116] * 16 for slot in range(4)}
    assert expectation_failures(expect, reasons, 4, words) == []

    # a Truncated frame that came out as a resynchronizing placeholder, a short block, a placeholder that
    # carries the words, a slot past the run
    reasons[1] = [0] * 5 + [5] + [0] * 10
    words[1] = [116] * 5 + [0] + [116] * 10
    words[2] = [116] * 9 + [115] + [116] * 6
    reasons[3] = [6] + [0] * 15
    reasons[4], words[4] = [5] * 16, [0] * 16
    failures = expectation_failures(expect, reasons, 4, words)
    assert failures == ["expect data_blocks: slot 1 chip 5 has reason 5 with 0 words, expected reason 0 with 116",
                        "expect data_blocks: slot 2 chip 9 has reason 0 with 115 words, expected reason 0 with 116",
                        "expect data_blocks: slot 3 chip 0 has reason 6 with 116 words, expected reason 0 with 116"]
    assert expectation_failures(expect, reasons, 4) == ["expect data_blocks: no block word counts to check"]


def test_block_words():
    blocks = [Block(chip, 0 if chip != 3 else 2, 0, chip, 0xC0000000, list(range(chip * 3))) for chip in range(16)]
    blocks[3].data = []
    assert block_words({7: event_words(7, blocks, 0)}) == {7: [0, 3, 6, 0] + [3 * chip for chip in range(4, 16)]}
