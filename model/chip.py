"""Chip lane streams and lanes.bin."""

import random
import struct
from dataclasses import dataclass, field

from .config import CHIPS, COLUMNS, FILLER, HEADER, LANES, MAX_STATES, ROWS, TRAILER, CONFIGS


@dataclass
class Frame:
    index: int
    start: int
    counter: int
    length: int
    data: list
    words: tuple
    kept: int = None
    cut: int = None
    run: int = 0

    @property
    def filler(self):
        return len(self.data) % 2 == 1


@dataclass
class ChipStream:
    chip: int
    frames: list = field(default_factory=list)
    lanes: list = field(default_factory=list)
    segments: list = None


def row_word(row, states, overflow=False):
    return (overflow << 15) | (row << 4) | states


def state_word(column, pixels):
    return (column << 2) | (pixels - 1)


def hit_data(rng, occupancy, max_len, full=False, filled=False):
    """Data words of one frame: rows in increasing order, each with its states. A filled frame has exactly
    2 x max_len words."""
    limit = 2 * max_len
    target = limit if full or filled else min(limit, int(round(occupancy * limit * rng.uniform(0.5, 1.5))))
    counts = []
    remaining = target
    while remaining >= 2 and len(counts) < ROWS:
        states = rng.randint(1, min(MAX_STATES, remaining - 1))
        if filled and states == remaining - 2:
            states += 1 if states < MAX_STATES else -1
        counts.append(states)
        remaining -= 1 + states
    rows = sorted(rng.sample(range(ROWS), len(counts)))
    data = []
    for row, states in zip(rows, counts):
        overflow = states == MAX_STATES and rng.random() < 0.5
        data.append(row_word(row, states, overflow))
        for column in sorted(rng.sample(range(COLUMNS), states)):
            data.append(state_word(column, rng.randint(1, 4)))
    return data


def rows_of(data):
    """{row: (overflow, [(column, pixels)])} of well-formed data words."""
    rows = {}
    index = 0
    while index < len(data):
        word = data[index]
        count = word & 0xF
        rows[word >> 4 & 0x7FF] = (word >> 15, [(state >> 2 & 0x7FF, (state & 3) + 1)
                                                for state in data[index + 1:index + 1 + count]])
        index += 1 + count
    return rows


def with_noisy(data, noisy, limit):
    """The frame's data with a one-pixel state at each noisy pixel whose row has room and no state at that
    column. Other rows are dropped from the end where the frame would grow past limit words."""
    rows = rows_of(data)
    for row, column in noisy:
        overflow, states = rows.setdefault(row, (0, []))
        if len(states) < MAX_STATES and column not in [c for c, _ in states]:
            states.append((column, 1))
    noisy_rows = {row for row, _ in noisy}
    order = sorted(rows)
    size = sum(1 + len(rows[row][1]) for row in order)
    for row in reversed(order):
        if size <= limit:
            break
        if row not in noisy_rows:
            size -= 1 + len(rows.pop(row)[1])
    words = []
    for row in sorted(rows):
        overflow, states = rows[row]
        words += [row_word(row, len(states), overflow and len(states) == MAX_STATES)]
        words += [state_word(c, n) for c, n in sorted(states)]
    return words[:limit] if len(words) > limit else words


def frame_words(counter, data):
    """Both lanes' words of one frame, header to trailer."""
    padded = data + [FILLER] if len(data) % 2 else list(data)
    length = len(padded) // 2
    d0 = [HEADER, counter & 0xFFFF, length] + padded[0::2] + [TRAILER]
    d1 = [HEADER, counter >> 16, length] + padded[1::2] + [TRAILER]
    return length, (d0, d1)


def alternating(count, first):
    ones = ((1 << (2 * ((count + 1) // 2))) - 1) // 3
    if not first:
        ones <<= 1
    return ones & ((1 << count) - 1)


def gap_bits(kind, start, count, header):
    if count <= 0 or kind == "zero":
        return 0
    if kind == "one":
        return (1 << count) - 1
    even = (start - header) % 2 == 0
    return alternating(count, even if kind == "toggle" else not even)


def words_to_int(words):
    return int.from_bytes(struct.pack(f"<{len(words)}H", *words), "little")


def assemble(segments):
    value = 0
    for start, count, bits in reversed(segments):
        value = (value << count) | (bits & ((1 << count) - 1))
    return value


def chip_frames(case, chip, total_bits, restarts=(), margin=0):
    """The frame sequence of one chip, restarts and counter faults applied. Each RUN restart at a cycle in
    restarts starts a new sequence there, which goes on with the next counter. Frames of the old sequence
    that start within margin cycles after the restart are kept apart in the phantom list, with data of
    their own, because a chip only sends them when its restart comes late."""
    config = CONFIGS[case["config"]]
    spec = case["chips"][chip]
    rng = random.Random(case["seed"] * 65536 + chip)
    phantom_rng = random.Random(case["seed"] * 65536 + chip + 0x8000)
    faults = [f for f in case["faults"] if f.get("chip") == chip]
    max_len = min(config.max_len, spec.get("max_length", config.max_len))
    points = sorted([(f["bit"], f["bit"], f["counter"] & 0xFFFFFFFF) for f in faults if f["type"] == "restart"]
                    + [(bit, bit + spec["latency"], None) for bit in restarts])

    # header positions and base counters of every sequence, with the bit at which each one begins
    sequences = [(0, spec["latency"], spec["counter_start"])] + points
    plan = []
    phantoms = []
    run = 0
    for number, (begin, first, counter) in enumerate(sequences):
        if counter is None:
            counter = (plan[-1][1] + 1) & 0xFFFFFFFF if plan else spec["counter_start"]
            sequences[number] = (begin, first, counter)
            run += 1
        stop = sequences[number + 1][0] if number + 1 < len(sequences) else total_bits
        start = first
        while start < stop:
            plan.append((start, counter, stop, run))
            start += config.slot_cycles
            counter = (counter + 1) & 0xFFFFFFFF
        if number + 1 < len(sequences) and sequences[number + 1][2] is None and start < stop + margin:
            phantoms.append((start, counter, stop + margin, run))

    frames = []
    for index, (start, counter, stop, run) in enumerate(plan):
        for fault in faults:
            if fault["type"] == "counter_jump" and index >= fault["frame"]:
                counter = (counter + fault["delta"]) & 0xFFFFFFFF
            if fault["type"] == "counter_flip" and index == fault["frame"]:
                counter ^= 1 << fault["bit"]
        occupancy = spec["occupancy"]
        for first, value in spec["occupancy_steps"]:
            if index >= first:
                occupancy = value
        data = hit_data(rng, occupancy, max_len, spec["length"] == "full", spec["length"] == "filled")
        if spec.get("noisy") and occupancy > 0:
            data = with_noisy(data, [tuple(pixel) for pixel in spec["noisy"]], 2 * max_len)
        length, words = frame_words(counter, data)
        frame = Frame(index, start, counter, length, data, words, run=run)
        for fault in faults:
            if fault["type"] == "truncate" and fault["frame"] == index:
                frame.kept = fault["words"]
        next_start = plan[index + 1][0] if index + 1 < len(plan) else start + config.slot_cycles
        frame.cut = min(next_start, stop)
        frames.append(frame)
    if not restarts:
        return frames
    extra = []
    for start, counter, stop, run in phantoms:
        data = hit_data(phantom_rng, spec["occupancy"], max_len, spec["length"] == "full",
                        spec["length"] == "filled")
        if spec.get("noisy") and spec["occupancy"] > 0:
            data = with_noisy(data, [tuple(pixel) for pixel in spec["noisy"]], 2 * max_len)
        length, words = frame_words(counter, data)
        extra.append(Frame(-1, start, counter, length, data, words, cut=min(start + config.slot_cycles, stop),
                           run=run))
    return frames, extra


def lane_bits(frames, lane_words, gap, total_bits, first_header):
    segments = []
    position = 0
    for frame in frames:
        if frame.start >= total_bits:
            break
        segments.append((position, frame.start - position, gap_bits(gap, position, frame.start - position, frame.start)))
        words = lane_words(frame)
        if frame.kept is not None:
            words = words[:frame.kept]
        end = min(frame.start + 16 * len(words), frame.cut, total_bits)
        segments.append((frame.start, end - frame.start, words_to_int(words)))
        position = end
        gap_end = min(frame.cut, total_bits)
        segments.append((position, gap_end - position, gap_bits(gap, position, gap_end - position, frame.cut)))
        position = gap_end
    if position < total_bits:
        reference = frames[-1].cut if frames else first_header
        segments.append((position, total_bits - position, gap_bits(gap, position, total_bits - position, reference)))
    return assemble(segments)


def force(bits, start, stop, level):
    if stop <= start:
        return bits
    mask = ((1 << (stop - start)) - 1) << start
    return (bits | mask) if level else (bits & ~mask)


def generate(case, total_bits=None, restarts=(), margin=0):
    """Every chip's frames and both lane bit streams, as integers (bit i = cycle i). With RUN restarts each
    stream also keeps one bit string per run, from the run's own start to margin cycles past the next
    restart, which is what the testbench replays."""
    config = CONFIGS[case["config"]]
    if total_bits is None:
        total_bits = (case["slots"] + 1) * config.slot_cycles
    streams = []
    for chip in range(CHIPS):
        spec = case["chips"][chip]
        # the lagging lane (D1, or D0 for a negative skew) idle before its first bit
        skew = abs(spec.get("skew_bits", 0))
        lagging = 0 if spec.get("skew_bits", 0) < 0 else 1
        if not restarts:
            frames = chip_frames(case, chip, total_bits)
            lanes = [lane_bits(frames, lambda f, side=side: f.words[side], spec["gap"], total_bits, spec["latency"])
                     for side in (0, 1)]
            lanes[lagging] = (lanes[lagging] << skew) & ((1 << total_bits) - 1)
            streams.append(ChipStream(chip, frames, lanes))
            continue
        frames, phantoms = chip_frames(case, chip, total_bits, restarts, margin)
        begins = [0] + list(restarts)
        ends = [bit + margin for bit in restarts] + [total_bits]
        segments = [[], []]
        for run, (begin, end) in enumerate(zip(begins, ends)):
            inside = sorted((f for f in frames + phantoms if f.run == run), key=lambda f: f.start)
            # Past the restart the old sequence runs on as the chip would send it.
            moved = []
            for number, f in enumerate(inside):
                cut = f.cut
                if run < len(restarts) and cut == restarts[run]:
                    cut = inside[number + 1].start if number + 1 < len(inside) else f.start + config.slot_cycles
                moved.append(Frame(f.index, f.start - begin, f.counter, f.length, f.data, f.words, f.kept,
                                   min(cut, end) - begin))
            for side in (0, 1):
                bits = lane_bits(moved, lambda f, side=side: f.words[side], spec["gap"], end - begin, spec["latency"])
                if side == lagging:
                    # each run's lagging lane begins idle, as at the first start
                    bits = (bits << skew) & ((1 << (end - begin)) - 1)
                segments[side].append((begin, end - begin, bits))
        stream = ChipStream(chip, frames, [])
        stream.segments = segments
        stream.lanes = [compose(segments[side], restarts) for side in (0, 1)]
        streams.append(stream)

    for fault in case["faults"]:
        if fault["type"] == "lane_dead":
            stream = streams[fault["lane"] // 2]
            side = fault["lane"] % 2
            stream.lanes[side] = force(stream.lanes[side], fault["from_bit"], min(fault["to_bit"], total_bits),
                                       fault["level"])
            stream_segments_force(stream, side, fault)
        elif fault["type"] == "chip_stuck":
            stream = streams[fault["chip"]]
            for side in (0, 1):
                stream.lanes[side] = force(stream.lanes[side], fault["from_bit"], min(fault["to_bit"], total_bits),
                                           fault["level"])
                stream_segments_force(stream, side, fault)
    return total_bits, streams


def stream_segments_force(stream, side, fault):
    """Forced levels in the first run's bit string. The model refuses them in later runs."""
    if stream.segments is None:
        return
    begin, length, bits = stream.segments[side][0]
    stream.segments[side][0] = (begin, length, force(bits, fault["from_bit"], min(fault["to_bit"], length),
                                                    fault["level"]))


def compose(segments, restarts):
    """One lane in cycles of the whole case, each run's bit string from its restart cycle on."""
    value = 0
    begins = list(restarts) + [None]
    for number, (_, length, bits) in enumerate(segments):
        begin = 0 if number == 0 else begins[number - 1]
        following = begins[number]
        count = length if following is None else min(length, following - begin)
        value |= (bits & ((1 << count) - 1)) << begin
    return value


def file_lanes(streams):
    """Bit strings as the testbench replays them: the runs one after the other, and the bit at which each
    later run begins."""
    if streams[0].segments is None:
        return None, lane_list(streams)
    lanes = []
    for stream in streams:
        for side in (0, 1):
            value = 0
            position = 0
            for _, length, bits in stream.segments[side]:
                value |= bits << position
                position += length
            lanes.append(value)
    offsets = []
    position = 0
    for _, length, _ in streams[0].segments[0][:-1]:
        position += length
        offsets.append(position)
    return offsets, lanes


def lane_list(streams):
    return [stream.lanes[side] for stream in streams for side in (0, 1)]


def write_lanes(path, total_bits, lanes):
    size = (total_bits + 7) // 8
    with open(path, "wb") as handle:
        handle.write(b"LANE" + struct.pack("<III", 1, LANES, total_bits))
        for bits in lanes:
            handle.write(bits.to_bytes(size, "little"))


def read_lanes(path):
    with open(path, "rb") as handle:
        blob = handle.read()
    if blob[:4] != b"LANE":
        raise ValueError(f"{path}: no LANE magic")
    version, count, total_bits = struct.unpack_from("<III", blob, 4)
    size = (total_bits + 7) // 8
    if version != 1 or count != LANES or len(blob) != 16 + count * size:
        raise ValueError(f"{path}: bad header or size")
    lanes = [int.from_bytes(blob[16 + lane * size:16 + (lane + 1) * size], "little") for lane in range(count)]
    return total_bits, lanes
