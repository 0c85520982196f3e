"""Event format: event header, block headers and data lines."""

import struct
from dataclasses import dataclass, field

EVENT_MARKER = 0xEB01
BLOCK_MARKER = 0xB1
CHIPS = 16

REASONS = ("data", "missing", "truncated", "format", "mismatch", "resync", "disabled", "clock")

# Fields left open by a clock switch: the status bits that the words after
# the counter word decide, and the relocked and lock_lost flags.
SWITCH_OPEN_STATUS = 0xC000FFF9
SWITCH_OPEN_FLAGS = 0x3
ALL_BITS = 0xFFFFFFFFFFFFFFFF


@dataclass
class Block:
    chip: int
    reason: int
    flags: int
    counter: int
    status: int
    data: list = field(default_factory=list)
    removed: int = 0

    @property
    def lines(self):
        return (len(self.data) + 3) // 4

    def words(self):
        header = ((BLOCK_MARKER << 56) | (self.chip << 52) | (self.reason << 48) | (self.flags << 44)
                  | (self.lines << 32) | (self.removed << 16) | len(self.data))
        out = [header, (self.status << 32) | self.counter]
        for line in range(self.lines):
            piece = self.data[4 * line:4 * line + 4]
            piece += [0] * (4 - len(piece))
            out.append(piece[0] | piece[1] << 16 | piece[2] << 32 | piece[3] << 48)
        return out


def event_words(slot, blocks, flags, drop_count=0):
    body = [word for block in blocks for word in block.words()]
    length = 2 + len(body)
    header = (EVENT_MARKER << 48) | (CHIPS << 40) | (flags << 32) | length
    return [header, (drop_count << 32) | slot] + body


def event_mask(blocks, open_status, open_flags):
    """Compare mask of an event's words, with the open status and flag bits of each block cleared: one value
    for every block, or a list of one per block."""
    count = len(blocks)
    statuses = open_status if isinstance(open_status, list) else [open_status] * count
    flags = open_flags if isinstance(open_flags, list) else [open_flags] * count
    mask = [ALL_BITS, ALL_BITS]
    for block, status, flag in zip(blocks, statuses, flags):
        mask += [ALL_BITS & ~(flag << 44), ALL_BITS & ~(status << 32)]
        mask += [ALL_BITS] * block.lines
    return mask


def first_difference(words, model, mask=None):
    """Index of the first word that differs under the mask, len(model) for a length difference, or None."""
    mask = mask or [ALL_BITS] * len(model)
    for index, (got, want, keep) in enumerate(zip(words, model, mask)):
        if (got ^ want) & keep:
            return index
    return None if len(words) == len(model) else min(len(words), len(model))


def to_bytes(words):
    return struct.pack(f"<{len(words)}Q", *words)


def from_bytes(blob):
    if len(blob) % 8:
        raise ValueError("event is not a whole number of words")
    return list(struct.unpack(f"<{len(blob) // 8}Q", blob))


def set_drop_count(words, drop_count):
    out = list(words)
    out[1] = (min(drop_count, 0xFFFFFFFF) << 32) | (out[1] & 0xFFFFFFFF)
    return out


def parse_event(words):
    """Fields of an event, raising ValueError on a structural fault."""
    if len(words) < 2:
        raise ValueError("event shorter than its header")
    header = words[0]
    if header >> 48 != EVENT_MARKER:
        raise ValueError(f"event marker {header >> 48:#06x}")
    if (header >> 40) & 0xFF != CHIPS:
        raise ValueError("chip count is not 16")
    if header & 0xFFFFFFFF != len(words):
        raise ValueError(f"event length field {header & 0xFFFFFFFF} but {len(words)} words")
    event = {"flags": (header >> 32) & 0xFF, "drop_count": words[1] >> 32, "slot": words[1] & 0xFFFFFFFF,
             "blocks": []}
    position = 2
    for chip in range(CHIPS):
        if position + 2 > len(words):
            raise ValueError(f"event ends inside block {chip}")
        first, second = words[position], words[position + 1]
        if first >> 56 != BLOCK_MARKER or (first >> 52) & 0xF != chip:
            raise ValueError(f"block {chip} header {first:#018x}")
        lines = (first >> 32) & 0xFFF
        block = {"chip": chip, "reason": (first >> 48) & 0xF, "flags": (first >> 44) & 0xF, "lines": lines,
                 "removed": (first >> 16) & 0xFFFF, "words": first & 0xFFFF, "status": second >> 32,
                 "counter": second & 0xFFFFFFFF}
        event["blocks"].append(block)
        position += 2 + lines
    if position != len(words):
        raise ValueError("blocks do not fill the event")
    return event


def write_expected(path, events):
    with open(path, "wb") as handle:
        for slot, words in events:
            handle.write(struct.pack("<II", slot, len(words)))
            handle.write(to_bytes(words))


def read_expected(path):
    with open(path, "rb") as handle:
        blob = handle.read()
    events = []
    position = 0
    while position < len(blob):
        if position + 8 > len(blob):
            raise ValueError(f"{path}: truncated record header")
        slot, count = struct.unpack_from("<II", blob, position)
        position += 8
        if position + 8 * count > len(blob):
            raise ValueError(f"{path}: truncated event {slot}")
        events.append((slot, from_bytes(blob[position:position + 8 * count])))
        position += 8 * count
    return events
