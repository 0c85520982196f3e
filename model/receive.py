"""Lane receivers and frame decoders, in clk_sensor cycles."""

import heapq
import re
import sys
from array import array
from dataclasses import dataclass, field

from .config import (FILLER, HEADER, MAX_STATES, ROWS, COLUMNS, RX_LATENCY, SKEW_WORDS, TRAILER,
                     WINDOW, CaseError)
from .timer import FrameTimer

KIND_FRAME, KIND_TRUNCATED, KIND_MISSING = 0, 1, 2
SKEW_CYCLES = 16 * SKEW_WORDS

# The decoder's back end commits a frame up to this many cycles after the model decides it.
FRAME_COMMIT_LAG = 3

# The lane pipeline loses the bits of the first two cycles after a sensor reset.
RESET_LOST_BITS = 2


class PhaseWords:
    """The 16-bit word that starts at any bit of a lane."""

    def __init__(self, bits, total_bits):
        count = total_bits // 16 + 64
        self.phases = []
        for phase in range(16):
            raw = (bits >> phase).to_bytes(2 * count, "little")
            words = array("H")
            words.frombytes(raw)
            if sys.byteorder == "big":
                words.byteswap()
            self.phases.append((raw, words))

    def word(self, position):
        if position < 0:
            return None
        words = self.phases[position & 15][1]
        index = position >> 4
        return words[index] if index < len(words) else 0

    def structure(self, position, max_len):
        length = self.word(position + 32)
        if self.word(position) == HEADER and length is not None and length <= max_len:
            return length
        return None

    def matches(self, value):
        """Every bit at which the word equals value, in bit order."""
        pattern = value.to_bytes(2, "little")
        found = []
        for phase, (raw, words) in enumerate(self.phases):
            for match in re.finditer(b"(?=" + re.escape(pattern) + b")", raw):
                if not match.start() & 1:
                    found.append(phase + 8 * match.start())
        found.sort()
        return found

    def structures(self, max_len):
        """Every (header bit, L) whose three words form a structure, in bit order."""
        found = []
        for phase, (raw, words) in enumerate(self.phases):
            for match in re.finditer(b"(?=UU)", raw):
                offset = match.start()
                if offset & 1:
                    continue
                index = offset >> 1
                if index + 2 < len(words) and words[index + 2] <= max_len:
                    found.append((phase + 16 * index, words[index + 2]))
        found.sort()
        return found


@dataclass
class LaneOutput:
    words: list
    locked: list
    relocks: list = field(default_factory=list)
    confirms: list = field(default_factory=list)

    def locked_at(self, time):
        level = False
        for change, value in self.locked:
            if change > time:
                break
            level = value
        return level


class Tracker:
    """The lane position that drives the output, or the confirmed lock."""

    def __init__(self, role, position, length, in_run=False, held=False):
        self.role = role
        self.position = position
        self.length = length
        self.in_run = in_run
        self.held = held
        self.second = None
        self.first_failed = False


class LaneReceiver:
    """Lock rules of one lane, evaluated on the bit stream at all 16 phases."""

    RESET, CHECK_SECOND, CHECK, OWN, FOUND, TRAILER_SEEN = range(6)

    def __init__(self, bits, total_bits, config, resets=()):
        self.phase_words = PhaseWords(bits, total_bits)
        self.total_bits = total_bits
        self.config = config
        self.resets = sorted(resets)
        # After a reset the lane sees only the bits that arrive once it is over.
        self.eras = [(-1, self.phase_words)]
        for start, cycles in self.resets:
            valid = start + cycles + RESET_LOST_BITS
            self.eras.append((start, PhaseWords(bits >> valid << valid, total_bits)))

    def run(self):
        self.queue = []
        self.serial = 0
        for number, (start, words) in enumerate(self.eras):
            stop = self.eras[number + 1][0] if number + 1 < len(self.eras) else self.total_bits + 64
            for position, length in words.structures(self.config.max_len):
                if start <= position + 47 < stop:
                    self.push(position + 47, self.FOUND, (position, length))
            for position in words.matches(TRAILER):
                if words.word(position + 16) == HEADER and start <= position + 31 < stop:
                    self.push(position + 31, self.TRAILER_SEEN, position)
        for start, cycles in self.resets:
            self.push(start, self.RESET, start + cycles)
        self.words = self.phase_words

        self.a = None
        self.grid = None
        self.segments = []
        self.relocks = []
        self.confirms = []
        self.blocked_until = -1
        locked = [(0, False)]

        # Within one bit: reset, trailer checks, own headers, new structures, then the trailer memory.
        while self.queue:
            time, kind, _, data = heapq.heappop(self.queue)
            if kind == self.RESET:
                self.a = None
                self.grid = None
                self.output(time, None)
                self.blocked_until = data
                self.words = next(words for start, words in reversed(self.eras) if start <= time)
            elif kind == self.CHECK_SECOND:
                self.check_second(time, data)
            elif kind == self.CHECK:
                self.check(time, data)
            elif kind == self.OWN:
                self.own(time, data)
            elif kind == self.FOUND:
                self.found(*data)
            else:
                self.grid = data % 16

            level = self.is_locked()
            if locked[-1][1] != level:
                locked.append((time + 1, level))

        return self.materialize(self.segments, self.relocks, locked, self.confirms)

    def push(self, time, kind, data):
        heapq.heappush(self.queue, (time, kind, self.serial, data))
        self.serial += 1

    def check_time(self, position, length):
        """The trailer decision is made one word after word L+3 is complete."""
        return position + 16 * (length + 4) + 15

    def output(self, time, base):
        segments = self.segments
        while segments and segments[-1][0] >= time:
            segments.pop()
        if not segments or segments[-1][1] != base:
            segments.append((time, base))

    def is_locked(self):
        a = self.a
        return a is not None and (a.role in ("alive", "stale") or a.held)

    def found(self, position, length):
        a = self.a
        if position < self.blocked_until or (a is not None and a.role == "alive"):
            return
        in_run = self.words.word(position - 2) == HEADER
        if a is not None and a.role == "candidate":
            offset = position - a.position
            if offset == 16 and a.second is None:
                a.second = length
                self.push(self.check_time(position, length), self.CHECK_SECOND, a)
                return
            on_grid = self.grid is not None and a.position % 16 == self.grid
            if not a.in_run or not 1 <= offset <= 32 or offset % 16 == 0:
                return
            if on_grid and in_run and position % 16 != self.grid:
                return
        held = a is not None and (a.role == "stale" or a.held)
        self.a = Tracker("candidate", position, length, in_run, held)
        self.output(position + RX_LATENCY, position)
        self.relocks.append(position + RX_LATENCY)
        self.push(self.check_time(position, length), self.CHECK, self.a)

    def confirm(self, time, position, length):
        a = self.a
        a.role, a.position, a.length, a.second = "alive", position, length, None
        self.confirms.append((time, position))
        self.push(position + self.config.slot_cycles + 47, self.OWN, a)

    def drop(self, time):
        self.a = None
        self.output(time + 1, None)

    def complete(self, position, length):
        return self.words.word(position + 16 * (length + 3)) == TRAILER

    def check_second(self, time, tracker):
        a = self.a
        if tracker is not a or a.role != "candidate" or a.second is None:
            return
        if self.complete(a.position + 16, a.second):
            self.confirm(time, a.position + 16, a.second)
        else:
            a.second = None
            if a.first_failed:
                self.drop(time)

    def check(self, time, tracker):
        a = self.a
        if tracker is not a:
            return
        complete = self.complete(a.position, a.length)
        if a.role == "candidate":
            if complete:
                self.confirm(time, a.position, a.length)
            elif a.second is not None:
                a.first_failed = True
            else:
                self.drop(time)
        elif a.role == "alive" and not complete:
            a.role = "stale"

    def own(self, time, tracker):
        a = self.a
        if tracker is not a or a.role not in ("alive", "stale"):
            return
        expected = a.position + self.config.slot_cycles
        length = self.words.structure(expected, self.config.max_len)
        if length is None and a.role == "stale":
            self.drop(time)
            return
        if length is None:
            a.role = "stale"
        elif a.role == "alive":
            a.length = length
            self.push(self.check_time(expected, length), self.CHECK, a)
        a.position = expected
        self.push(expected + self.config.slot_cycles + 47, self.OWN, a)

    def materialize(self, segments, relocks, locked, confirms):
        horizon = self.total_bits + RX_LATENCY
        relock_times = set(relocks)
        out = []
        for number, (start, base) in enumerate(segments):
            stop = segments[number + 1][0] if number + 1 < len(segments) else horizon
            if base is None:
                continue
            index = -((base + RX_LATENCY - start) // 16)
            while True:
                time = base + 16 * index + RX_LATENCY
                if time >= stop:
                    break
                if time >= start:
                    word = self.phase_words.word(base + 16 * index)
                    if word is not None:
                        out.append((time, word, time in relock_times))
                index += 1
        return LaneOutput(out, locked, sorted(relock_times), confirms)


# Data checker

def lane_end(words, max_len):
    """True when the newest word ends this lane's frame."""
    index = len(words) - 1
    if index < 3:
        return False
    length = words[2]
    if length > max_len:
        return words[index] == TRAILER
    return words[index] == TRAILER or index == length + 3


def lane_data(words, max_len):
    if len(words) < 3:
        return []
    length = words[2]
    data = words[3:min(len(words), length + 3)]
    if TRAILER in data:
        data = data[:data.index(TRAILER)]
    return data


def check_frame(lanes, max_len, absent=None, timeout=False, ended=(True, True)):
    """Status word, counter and stored data of one frame.

    lanes holds each lane's words from its header on, as far as they arrived.
    """
    status = 0
    if timeout:
        status |= 1 << 0
    if absent is not None:
        status |= 1 << 1
    lengths = [None, None]
    trailer_ok = [False, False]
    for side in (0, 1):
        if side == absent:
            continue
        words = lanes[side]
        if len(words) < 3:
            continue
        length = lengths[side] = words[2]
        if length > max_len:
            status |= 1 << 4
        if not ended[side]:
            continue
        last = len(words) - 1
        if length > max_len or (last <= length + 2 and words[last] == TRAILER):
            status |= 1 << 6
        elif words[last] != TRAILER:
            status |= 1 << 7
        else:
            trailer_ok[side] = True

    counter = 0
    for side in (0, 1):
        if side != absent and len(lanes[side]) > 1:
            counter |= lanes[side][1] << (16 * side)

    data = []
    both = absent is None and None not in lengths
    if both and lengths[0] != lengths[1]:
        status |= 1 << 3
    if both and lengths[0] == lengths[1] and lengths[0] <= max_len:
        length = lengths[0]
        per_lane = [lane_data(lanes[0], max_len), lane_data(lanes[1], max_len)]
        sequence = []
        for index in range(2 * length):
            source = per_lane[index & 1]
            if (index >> 1) >= len(source):
                break
            sequence.append(source[index >> 1])
        status |= parse_data(sequence, length, data, all(ended))

    if absent is None and all(trailer_ok):
        status |= 1 << 30
    if absent is None and all(ended) and not timeout:
        status |= 1 << 31
    return status, counter, data


def parse_data(sequence, length, stored, ended=True):
    status = 0
    expect = 0
    previous_row = None
    previous_column = None
    for index, word in enumerate(sequence):
        if index == 2 * length - 1 and expect == 0:
            if word != FILLER:
                status |= 1 << 14
            return status
        stored.append(word)
        if expect == 0:
            states = word & 0xF
            row = (word >> 4) & 0x7FF
            if states == 0 or states > MAX_STATES:
                status |= 1 << 8
            if row >= ROWS:
                status |= 1 << 9
            if word >> 15 and states < MAX_STATES:
                status |= 1 << 10
            if previous_row is not None and row < previous_row:
                status |= 1 << 12
            previous_row = row
            previous_column = None
            expect = states if 1 <= states <= MAX_STATES else 0
        else:
            column = (word >> 2) & 0x7FF
            if column >= COLUMNS:
                status |= 1 << 11
            if previous_column is not None and column < previous_column:
                status |= 1 << 13
            if word >> 13:
                status |= 1 << 15
            previous_column = column
            expect -= 1
    if ended and len(sequence) == 2 * length and expect > 0:
        status |= 1 << 5
    return status


def read_before_cut(frame, max_len):
    """The words of a cut frame that the back end reads, D0 word k then D1 word k, until the next one is
    not before the cut. A lane is skipped once it has ended, so with skew the leading lane's last words
    can stay unread."""
    kept = [[], []]
    done = [side == frame.absent for side in (0, 1)]
    index = 0
    while not all(done):
        for side in (0, 1):
            if done[side]:
                continue
            words = frame.lanes[side]
            if words is None or index >= len(words):
                return kept, tuple(done)
            kept[side].append(words[index])
            done[side] = lane_end(kept[side], max_len)
        index += 1
    return kept, tuple(done)


# Frame decoder

@dataclass
class Descriptor:
    kind: int
    slot: int
    relocked: bool = False
    lock_lost: bool = False
    clock_switch: bool = False
    local_clock: bool = False
    # the decoder's own clock_switch: the back end read a word with the switch tag (None: the model cannot
    # tell, which a descriptor of a switch slot allows)
    frame_switch: bool = False
    counter: int = 0
    status: int = 0
    data: list = field(default_factory=list)
    time: int = 0
    removed: int = 0

    @property
    def flags(self):
        return (self.relocked | self.lock_lost << 1 | self.clock_switch << 2 | self.local_clock << 3)

    @property
    def words(self):
        return len(self.data)


@dataclass
class RxFrame:
    slot: int
    acquired: bool
    lanes: list = field(default_factory=lambda: [None, None])
    header_time: list = field(default_factory=lambda: [None, None])
    # the cycle of every word in lanes, for the clock switch tags
    times: list = field(default_factory=lambda: [[], []])
    ended: list = field(default_factory=lambda: [False, False])
    absent: int = None
    closed: bool = False
    lock_lost: bool = False


class Decoder:
    """Acquiring and tracking rules of one chip's frame decoder. switch_tag(side, time), where given, says
    whether the lane word of that cycle carries the clock switch tag: True, False, or None where the model
    cannot tell."""

    def __init__(self, config, outputs, clock_flags, resets=(), timer=None, switch_tag=None):
        self.config = config
        self.outputs = outputs
        self.clock_flags = clock_flags
        self.switch_tag = switch_tag
        self.resets = sorted(resets)
        self.timer = timer if timer is not None else FrameTimer(config.slot_cycles)

    def slot_of(self, time):
        return self.timer.slot_of(time)

    def locked(self, time):
        return all(self.outputs[side].locked_at(time) for side in (0, 1))

    def run(self, horizon):
        stream = sorted((time, side, word, relock) for side in (0, 1)
                        for time, word, relock in self.outputs[side].words)
        self.descriptors = []
        self.reset_state()
        self.last_slot = -1
        index = 0
        reset_index = 0
        stops = [cycle for cycle, _ in self.timer.stops]
        stop_index = 0
        while True:
            word_time = stream[index][0] if index < len(stream) else None
            reset_time = self.resets[reset_index][0] if reset_index < len(self.resets) else None
            stop_time = stops[stop_index] if stop_index < len(stops) else None
            before, after = self.timer_events()
            now = min(t for t in (word_time, reset_time, stop_time, before, after, horizon) if t is not None)
            if now >= horizon:
                break
            if reset_time == now:
                self.apply_reset(*self.resets[reset_index])
                reset_index += 1
            elif stop_time == now:
                self.stop(now)
                stop_index += 1
            elif before == now and not self.relock_at(stream, index, now):
                self.commit_frame(now, KIND_TRUNCATED, timeout=True)
            elif word_time == now:
                batch = []
                while index < len(stream) and stream[index][0] == now:
                    if now >= self.blocked_until:
                        batch.append(stream[index][1:])
                    index += 1
                self.on_cycle(now, batch)
            else:
                self.on_after(now)
        return self.descriptors

    def relock_at(self, stream, index, now):
        """A relock in this cycle cuts the frame instead of its deadline."""
        while index < len(stream) and stream[index][0] == now:
            if stream[index][3] and now >= self.blocked_until:
                return True
            index += 1
        return False

    def reset_state(self):
        self.state = "acquiring"
        self.history = [[], []]
        self.latest = [None, None]
        self.frame = None
        self.queued = None
        self.acquire_from = -1
        self.window_slot = None
        self.centres = [0, 0]
        self.relock_seen = False
        self.blocked_until = -1
        self.first_after_lock = True
        self.previous_frame = None
        self.missing_floor = 0

    def apply_reset(self, start, cycles):
        self.reset_state()
        self.blocked_until = start + cycles
        self.last_slot = max(self.last_slot, self.slot_of(start + cycles) - 1)

    def stop(self, now):
        """A RUN clear ends tracking, and a frame not yet committed is discarded. No slot up to the one the
        stop cuts gets a Missing descriptor afterwards."""
        self.frame = None
        self.queued = None
        self.state = "acquiring"
        self.window_slot = None
        self.missing_floor = self.slot_of(now) + 1
        self.history = [[], []]
        self.latest = [None, None]

    def timer_events(self):
        """Next timer event before the words of its cycle, and next one after them."""
        timer = self.timer
        if self.state == "acquiring":
            # a Missing descriptor at the last cycle of the next slot that the timer completes
            current = max(self.last_slot + 1, self.missing_floor, self.slot_of(max(self.blocked_until, 0)))
            while timer.slot_start(current) is not None:
                last = timer.slot_last(current)
                if last is not None:
                    return None, last
                current += 1
            return None, None
        deadline = None
        if self.frame is not None:
            following = timer.slot_start(self.frame.slot + 1)
            if following is not None:
                deadline = following + max(self.centres) - WINDOW
        close = None
        current = self.window_frame()
        if current is None or not current.closed:
            start = timer.slot_start(self.window_slot)
            if start is not None:
                close = start + max(self.centres) + WINDOW
        return deadline, close

    def window_frame(self):
        """The frame of the window slot, which takes that slot's headers."""
        if self.queued is not None:
            return self.queued
        if self.frame is not None and self.frame.slot == self.window_slot:
            return self.frame
        return None

    def window_opening(self, slot):
        start = self.timer.slot_start(slot)
        return None if start is None else start + min(self.centres) - WINDOW

    def on_after(self, now):
        if self.state == "acquiring":
            for missing in range(max(self.last_slot + 1, self.missing_floor), self.slot_of(now) + 1):
                if self.timer.slot_last(missing) is not None:
                    self.commit(Descriptor(KIND_MISSING, missing, lock_lost=not self.locked(now)), now)
            return
        lock_lost = not self.locked(now)
        frame = self.window_frame()
        self.window_slot += 1
        if frame is None:
            self.commit(Descriptor(KIND_MISSING, self.window_slot - 1, lock_lost=lock_lost), now)
            return
        frame.closed = True
        frame.lock_lost = lock_lost
        for side in (0, 1):
            if frame.lanes[side] is None:
                frame.absent = side
                frame.lanes[side] = []
                frame.ended[side] = True
        if frame is self.frame and all(frame.ended):
            self.commit_frame(now, KIND_FRAME)

    def on_cycle(self, now, batch):
        """Words of one cycle: relock first, then structures, then the frame."""
        relocked = [False, False]
        for side, _, relock in batch:
            relocked[side] = relocked[side] or relock
        if any(relocked):
            # The back end commits a few cycles after the model, and a relock in between flags that frame.
            last = self.descriptors[-1] if self.descriptors else None
            if (last is not None and (last.kind == KIND_FRAME or last.status & 1)
                    and 0 < now - last.time <= FRAME_COMMIT_LAG):
                raise CaseError(f"relock at cycle {now}, {now - last.time} cycles after the decoder decided slot "
                                f"{last.slot}, which it may still be committing")
            self.relock_seen = True
            self.queued = None
            if self.frame is not None:
                first = min(t for t in self.frame.header_time if t is not None)
                if now - first <= SKEW_CYCLES:
                    self.frame = None
                else:
                    self.commit_frame(now, KIND_TRUNCATED)
            self.state = "acquiring"
            self.window_slot = None
            for side in (0, 1):
                if relocked[side]:
                    self.history[side] = []
                    self.latest[side] = None

        # While the timer is stopped the lanes keep no structure, so only a header word that comes once it
        # runs again starts one.
        if not self.timer.running(now):
            self.history = [[], []]
            self.latest = [None, None]
            return

        fresh = False
        for side, word, _ in batch:
            history = self.history[side]
            history.append((now, word))
            if len(history) >= 3 and history[-3][1] == HEADER and word <= self.config.max_len:
                self.latest[side] = (history[-3][0], word, len(history) - 3)
                fresh = True
        # An acquired frame is replaced only until the next slot's first lane window opens.
        frame = self.frame
        if self.state == "acquiring":
            acquiring = now >= self.acquire_from
        else:
            opening = self.window_opening(self.window_slot) if frame is not None and frame.acquired else None
            acquiring = opening is not None and now < opening
        if fresh and acquiring and self.try_acquire(now):
            return

        # A lane word goes to the frame still running on that lane and to the frame of the window slot,
        # which can take its header before the frame before it has ended on the other lane.
        for side, word, _ in batch:
            frame = self.frame
            if (frame is not None and frame.slot != self.window_slot and frame.lanes[side] is not None
                    and not frame.ended[side]):
                self.feed(frame, now, side, word, now)
            current = self.window_frame()
            if current is not None and current.lanes[side] is not None:
                if not current.ended[side]:
                    self.feed(current, now, side, word, now)
                continue
            if self.state == "tracking" and word == HEADER:
                start = self.timer.slot_start(self.window_slot)
                if start is not None and abs(now - (start + self.centres[side])) <= WINDOW:
                    if current is None:
                        current = RxFrame(self.window_slot, acquired=False)
                        if self.frame is None:
                            self.frame = current
                        else:
                            self.queued = current
                    current.lanes[side] = [word]
                    current.times[side] = [now]
                    current.header_time[side] = now
                    self.centres[side] = now - start

    def feed(self, frame, now, side, word, time):
        frame.lanes[side].append(word)
        frame.times[side].append(time)
        if lane_end(frame.lanes[side], self.config.max_len):
            frame.ended[side] = True
            if frame is self.frame and all(frame.ended) and frame.closed:
                self.commit_frame(now, KIND_FRAME)

    def frame_switch(self, frame, counts):
        """Whether the back end reads a tagged word of the frame, the first counts[side] words of each lane
        from the header on, or None where the model cannot tell."""
        if self.switch_tag is None:
            return False
        unsure = False
        for side in (0, 1):
            for time in frame.times[side][:counts[side]]:
                tag = self.switch_tag(side, time)
                if tag:
                    return True
                unsure = unsure or tag is None
        return None if unsure else False

    def try_acquire(self, now):
        if None in self.latest or not self.timer.running(now):
            return False
        (time0, length0, _), (time1, length1, _) = self.latest
        if length0 != length1 or abs(time0 - time1) > SKEW_CYCLES:
            return False
        slot = self.slot_of(time0)
        if slot <= self.last_slot:
            return False
        frame = self.frame = RxFrame(slot, acquired=True, closed=True)
        starts = [entry[2] for entry in self.latest]
        start = self.timer.slot_start(slot)
        for side in (0, 1):
            frame.header_time[side] = self.latest[side][0]
            frame.lanes[side] = []
            # a header that came while the timer was stopped is stamped with cycle 0
            running = self.timer.running(frame.header_time[side])
            self.centres[side] = frame.header_time[side] - start if running else 0
        self.state = "tracking"
        self.window_slot = slot + 1
        self.first_after_lock = True
        for side in (0, 1):
            for time, word in self.history[side][starts[side]:]:
                if self.frame is frame and not frame.ended[side]:
                    self.feed(frame, now, side, word, time)
        return True

    def commit_frame(self, now, kind, timeout=False):
        frame = self.frame
        self.frame = None
        if kind == KIND_FRAME:
            lanes, ended = [frame.lanes[side] or [] for side in (0, 1)], tuple(frame.ended)
        else:
            lanes, ended = read_before_cut(frame, self.config.max_len)
        status, counter, data = check_frame(lanes, self.config.max_len, frame.absent, timeout, ended)
        if (not self.first_after_lock and self.previous_frame is not None
                and self.previous_frame[0] == frame.slot - 1
                and counter != (self.previous_frame[1] + 1) & 0xFFFFFFFF):
            status |= 1 << 2
        descriptor = Descriptor(kind, frame.slot, counter=counter, status=status,
                                data=data if kind == KIND_FRAME else [],
                                frame_switch=self.frame_switch(frame, [len(words) for words in lanes]))
        descriptor.relocked = frame.acquired
        if not frame.acquired:
            descriptor.lock_lost = frame.lock_lost if frame.closed else not self.locked(now)
        if kind == KIND_FRAME:
            self.previous_frame = (frame.slot, counter)
            self.first_after_lock = False
        self.commit(descriptor, now)
        if frame.acquired and not status & 1 << 30:
            # At the deadline the decoder is still tracking in that cycle and acquires from the next one.
            self.state = "acquiring"
            self.window_slot = None
            self.queued = None
            if timeout:
                self.acquire_from = now + 1
        self.frame, self.queued = self.queued, None

    def commit(self, descriptor, now):
        descriptor.relocked = descriptor.relocked or self.relock_seen
        self.relock_seen = False
        descriptor.clock_switch, descriptor.local_clock = self.clock_flags(descriptor.slot)
        if descriptor.frame_switch is None and not descriptor.clock_switch:
            raise CaseError(f"slot {descriptor.slot}: the model cannot tell whether a word of the frame came in "
                            f"the clock switch tag window")
        descriptor.clock_switch = descriptor.clock_switch or bool(descriptor.frame_switch)
        descriptor.time = now
        self.descriptors.append(descriptor)
        self.last_slot = descriptor.slot
