"""Noisy-pixel mask stage, hit-rate histogram and actions of each chip."""

import math
from dataclasses import dataclass, field

from .config import CYCLE_NS, RX_LATENCY, CaseError

ROW_LAST = 575
COLUMN_LAST = 1151
MAX_STATES = 9
PIXEL_ENTRIES = 220
BANK_WORDS = 256
BITMAP_WORDS = 36
BINS = 512
WORD_MASK = 0xFFFFFFFF
SATURATED = 0xFFFFFFFF

# ACTION bits 19:16
COMMIT, CLEAR, START, FREEZE = 1, 2, 4, 8
KIND_MISSING = 2
MODE_COLUMN, MODE_ROW, MODE_FRAME = 0, 1, 2

# Allowances of the model, in clk_sensor cycles unless named otherwise. A lane
# word waits at most 256 cycles in its decoder ring and a row at most about 80
# more in the row store, so STAGE_LAG bounds how long after its arrival a word
# has left the stage. The list scan of a commit takes at most SCAN cycles, and
# an ACTION reaches clk_sensor, or a taken action is seen in clk_core, within
# CROSS_NS.
RX_EXTRA = 4
STAGE_LAG = 384
SCAN = 256
CROSS_NS = 250
ACTION_MARGIN_NS = 1000
# A stopped timer's action is taken 8 cycles after the stop at the earliest,
# once the stage is empty.
STOP_SETTLE_NS = 8 * CYCLE_NS
# A clear waits for a free histogram generation when the chip's last
# GENERATIONS - 1 advances came within three sweep passes, and three passes
# fit into HOLD_SLOTS slots (masks chapter, histogram).
GENERATIONS = 16
HOLD_SLOTS = 5
READ_MARGIN_NS = 1000
NEVER = math.inf
BEFORE_RUN = -1e18

EXACT, WHOLE, UNKNOWN = "exact", "whole", "unknown"


# Lists

@dataclass(frozen=True)
class PixelList:
    pixels: frozenset = frozenset()
    bitmap: int = 0
    length: int = 0
    order_error: bool = False

    @property
    def empty(self):
        return not self.pixels and not self.bitmap

    def masked(self, row, column, use_list=True):
        if row > ROW_LAST or column > COLUMN_LAST:
            return False
        return bool(self.bitmap >> column & 1) or use_list and (row, column) in self.pixels


EMPTY = PixelList()


def entry_word(row, column, valid=True):
    return valid << 31 | (row & 0x3FF) << 16 | (column & 0x7FF)


def read_list(words):
    """The list a bank holds: entries up to the first one that is invalid, out of range or not above the one
    before it, and the column bitmap."""
    pixels = []
    order_error = False
    previous = None
    for offset in range(PIXEL_ENTRIES):
        word = words[offset]
        row, column = word >> 16 & 0x3FF, word & 0x7FF
        if not word >> 31 & 1 or row > ROW_LAST or column > COLUMN_LAST:
            break
        if previous is not None and (row, column) <= previous:
            order_error = True
            break
        pixels.append((row, column))
        previous = (row, column)
    bitmap = 0
    for index in range(BITMAP_WORDS):
        bitmap |= (words[PIXEL_ENTRIES + index] & WORD_MASK) << (32 * index)
    return PixelList(frozenset(pixels), bitmap, len(pixels), order_error)


# Mask stage

@dataclass
class MaskedFrame:
    words: list
    removed: int = 0
    kept: int = 0
    before: list = field(default_factory=list)
    after: list = field(default_factory=list)


def mask_frame(data, pixel_list):
    """The block written for a frame's data words, the pixels removed and kept, and the states (row, column,
    pixels) before and after the mask."""
    out = MaskedFrame([])
    index = 0
    previous = None
    list_on = True
    while index < len(data):
        word = data[index]
        count = word & 0xF
        index += 1
        if count == 0 or count > MAX_STATES:
            out.words.append(word)
            continue
        row = word >> 4 & 0x7FF
        states = data[index:index + count]
        index += count
        written = []
        for state in states:
            column, pixels = state >> 2 & 0x7FF, (state & 3) + 1
            out.before.append((row, column, pixels))
            # the list walk cannot go back, so from the first state below the one before it only the bitmap
            # applies
            if previous is not None and (row, column) < previous:
                list_on = False
            previous = (row, column)
            flags = [pixel_list.masked(row, column + k, list_on) for k in range(pixels)]
            if all(flags):
                out.removed += pixels
                continue
            lead = flags.index(False)
            trail = flags[::-1].index(False)
            out.removed += lead + trail
            out.kept += sum(flags[lead:pixels - trail])
            pixels -= lead + trail
            column += lead
            written.append(state & 0xE000 | column << 2 | pixels - 1)
            out.after.append((row, column, pixels))
        lowered = count - (len(states) - len(written))
        if lowered:
            out.words.append(word & ~0xF | lowered)
            out.words += written
    return out


# Histogram

def counted(row, column, pixels):
    """Columns of a run's pixels that a histogram counts."""
    if row > ROW_LAST:
        return []
    return [c for c in range(column, column + pixels) if c <= COLUMN_LAST]


def frame_pixels(states):
    """Hit pixels of a frame in mode 2: every pixel of its states, as the chip reported them."""
    return sum(pixels for _, _, pixels in states)


def state_bins(states, mode):
    """{bin: count} that the states of a frame add in mode 0 or 1."""
    bins = {}
    for row, column, pixels in states:
        columns = counted(row, column, pixels)
        if mode == MODE_COLUMN:
            for c in columns:
                bins[c // 4] = bins.get(c // 4, 0) + 1
        elif columns:
            bins[row // 2] = bins.get(row // 2, 0) + len(columns)
    return bins


def frame_bin(pixels):
    return min(pixels, BINS - 1)


def hist_control_value(data):
    """HIST_CONTROL as stored: mode 3 is stored as 2."""
    return data & 4 | min(data & 3, 2)


def saturating(value, add):
    return min(value + add, SATURATED)


# Per-chip state and its history

@dataclass
class ChipState:
    """What the registers of one chip show. Counts are (low, high) pairs, high None when not known."""
    pixel_list: PixelList = EMPTY
    bank: int = 0
    done_slot: int = 0
    removed: tuple = (0, 0)
    kept: tuple = (0, 0)
    counting: bool = False
    mode: int = 0
    after: bool = False
    bins_low: list = field(default_factory=lambda: [0] * BINS)
    bins_high: list = field(default_factory=lambda: [0] * BINS)
    frames: tuple = (0, 0)

    def copy(self):
        return ChipState(self.pixel_list, self.bank, self.done_slot, self.removed, self.kept, self.counting,
                         self.mode, self.after, list(self.bins_low), list(self.bins_high), self.frames)

    def pixel_status(self):
        return (self.pixel_list.length | self.pixel_list.order_error << 8 | self.bank << 9 | self.counting << 16
                | self.mode << 17 | self.after << 19)


def wrapped(pair, low, high):
    return ((pair[0] + low) & WORD_MASK, None if pair[1] is None or high is None else (pair[1] + high) & WORD_MASK)


@dataclass
class StageFrame:
    """One frame through a chip's mask stage, with the times (ns) within which its start, its words and its
    descriptor pass. A Missing descriptor is an item without start or words, its start window that of the
    descriptor."""
    slot: int
    kind: int
    certainty: str
    data: list
    start: tuple
    words_end: float
    descriptor: tuple
    descriptor_ref: object = None


@dataclass
class Taking:
    """Where and when one chip takes an action: before stage item number position (a frame start or a
    Missing descriptor)."""
    action: object
    position: int
    earliest: float
    latest: float
    done_slot: int
    pixel_list: PixelList = None
    # The chip shows the action pending until ACTION_DONE holds its slot. Taken at a frame start, that is
    # once the frame's descriptor has passed, so clk_core may see it pending until then.
    shown: float = None
    # taken at once while the frame timer is stopped
    stopped: bool = False

    @property
    def shown_until(self):
        return self.latest if self.shown is None else max(self.latest, self.shown)


@dataclass
class Action:
    bits: int
    chips: int
    slot: int
    controls: tuple
    order: int
    written: tuple
    takings: dict = field(default_factory=dict)


def apply_action(state, taking, chip):
    action = taking.action
    chip_control = action.controls[chip]
    if action.bits & COMMIT:
        state.pixel_list = taking.pixel_list
        state.bank ^= 1
    if action.bits & CLEAR:
        state.bins_low = [0] * BINS
        state.bins_high = [0] * BINS
        state.frames = (0, 0)
        state.mode, state.after = chip_control & 3, bool(chip_control & 4)
    if action.bits & FREEZE:
        state.counting = False
    elif action.bits & START:
        state.counting = True
    state.done_slot = taking.done_slot


def apply_words(state, frame, masked):
    """The states of a frame: removed and kept counts, and modes 0 and 1."""
    if frame.certainty == UNKNOWN:
        if not state.pixel_list.empty:
            state.removed = (state.removed[0], None)
            state.kept = (state.kept[0], None)
        if state.counting and state.mode != MODE_FRAME:
            state.bins_high = [None] * BINS
        return
    low = 1 if frame.certainty == EXACT else 0
    state.removed = wrapped(state.removed, low * masked.removed, masked.removed)
    state.kept = wrapped(state.kept, low * masked.kept, masked.kept)
    if state.counting and state.mode != MODE_FRAME:
        for number, count in state_bins(masked.after if state.after else masked.before, state.mode).items():
            state.bins_low[number] = saturating(state.bins_low[number], low * count)
            if state.bins_high[number] is not None:
                state.bins_high[number] = saturating(state.bins_high[number], count)


def apply_descriptor(state, frame, masked):
    """A Frame descriptor: the frame count and mode 2."""
    if not state.counting or frame.kind not in (0, None):
        return
    if frame.certainty == UNKNOWN:
        state.frames = wrapped(state.frames, 0, 1)
        if state.mode == MODE_FRAME:
            state.bins_high = [None] * BINS
        return
    low = 1 if frame.certainty == EXACT else 0
    state.frames = wrapped(state.frames, low, 1)
    if state.mode == MODE_FRAME:
        number = frame_bin(frame_pixels(masked.after if state.after else masked.before))
        state.bins_low[number] = saturating(state.bins_low[number], low)
        if state.bins_high[number] is not None:
            state.bins_high[number] = saturating(state.bins_high[number], 1)


@dataclass(frozen=True)
class RunStop:
    """A stop of the frame timer: the window in which it lands (ns), the earliest landing of the restart
    (None when the run ends stopped) and the slot with which the next run begins."""
    first: float
    last: float
    restart: float
    next_slot: int


@dataclass
class Event:
    what: str
    earliest: float
    latest: float
    frame: StageFrame = None
    gradual: bool = False


class ChipFilter:
    """The mask memory, the accepted actions and the stage frames of one chip."""

    def __init__(self, chip, frames):
        self.chip = chip
        self.frames = frames
        self.memory = [[0] * BANK_WORDS, [0] * BANK_WORDS]
        self.bank = 0
        self.actions = []
        self.events = None
        self.states = None

    def last_action(self):
        return self.actions[-1] if self.actions else None

    def pending(self, window):
        """True, False, or None when the op may meet the taking of the chip's last accepted action, as clk_core
        sees it."""
        action = self.last_action()
        if action is None:
            return False
        taking = action.takings[self.chip]
        if window[1] < taking.earliest:
            return True
        if window[0] > taking.shown_until + CROSS_NS:
            return False
        return None

    def timeline(self):
        """Events in stage order and the state after each of them."""
        if self.events is not None:
            return self.events, self.states
        takings = sorted((action.takings[self.chip] for action in self.actions), key=lambda t: t.action.order)
        events = []
        states = [ChipState()]
        state = states[0].copy()
        cache = {}
        waiting = list(takings)
        for number, frame in enumerate(self.frames + [None]):
            while waiting and waiting[0].position <= number:
                taking = waiting.pop(0)
                if taking.earliest == NEVER:
                    continue
                apply_action(state, taking, self.chip)
                events.append(Event("action", taking.earliest, taking.latest))
                states.append(state.copy())
            if frame is None:
                break
            masked = self.masked(frame, state.pixel_list, cache)
            apply_words(state, frame, masked)
            events.append(Event("words", frame.start[0], frame.words_end, frame, gradual=True))
            states.append(state.copy())
            apply_descriptor(state, frame, masked)
            events.append(Event("descriptor", frame.descriptor[0], frame.descriptor[1], frame))
            states.append(state.copy())
        self.events, self.states = events, states
        return events, states

    @staticmethod
    def masked(frame, pixel_list, cache):
        if frame.certainty == UNKNOWN:
            return None
        key = (id(frame), pixel_list)
        if key not in cache:
            cache[key] = mask_frame(frame.data, pixel_list)
        return cache[key]

    def lists_by_frame(self):
        """The active list of every stage frame."""
        takings = sorted((action.takings[self.chip] for action in self.actions), key=lambda t: t.action.order)
        current = EMPTY
        out = []
        for number in range(len(self.frames)):
            while takings and takings[0].position <= number:
                taking = takings.pop(0)
                if taking.earliest < NEVER and taking.action.bits & COMMIT:
                    current = taking.pixel_list
            out.append(current)
        return out

    def query(self, window, value, label):
        """Values that value(state) can take while the op runs in window, as (low, high) pairs."""
        events, states = self.timeline()
        if window is None:
            return {value(states[0])}
        first, last = window[0] - READ_MARGIN_NS, window[1] + READ_MARGIN_NS
        low = 0
        while low < len(events) and events[low].latest < first:
            low += 1
        high = 0
        while high < len(events) and events[high].earliest <= last:
            high += 1
        high = max(high, low)
        values = {value(states[low])}
        for number in range(low, high):
            event = events[number]
            before, after = value(states[number]), value(states[number + 1])
            if event.gradual and before != after:
                raise CaseError(f"{label} read at {window[0]:.0f} ns: chip {self.chip}'s frame of slot "
                                f"{event.frame.slot} may be in the mask stage then, so the read is not predicted")
            values.add(after)
        return values


class FilterModel:
    """Every chip's filter over the run: actions, mask windows and the predictions of the new registers."""

    def __init__(self, config, frames_by_chip, sensor_resets=(), stops=(), core_resets=(), horizon_ns=NEVER,
                 run_stops=()):
        self.config = config
        self.run_stops = list(run_stops)
        self.horizon_ns = horizon_ns
        self.slot_ns = config.slot_ns
        self.chips = [ChipFilter(chip, frames) for chip, frames in enumerate(frames_by_chip)]
        self.sensor_resets = list(sensor_resets)
        self.stops = list(stops)
        self.core_resets = sorted(core_resets)
        self.ignored = 0
        self.ignored_open = False
        self.core_resets_seen = 0
        self.order = 0
        self.stop_ns = None

    # pass 1, in the order in which the device executes the ops

    def host_op(self, op, window, core_resets_before=0):
        """Accept or ignore an ACTION, and answer a mask window access. core_resets_before counts the
        clk_core resets that surely came before the op, for a request timed to one."""
        self.order += 1
        op.filter_host = True
        span = (BEFORE_RUN, BEFORE_RUN) if window is None else window
        while self.core_resets_seen < core_resets_before and self.core_resets:
            self.core_resets.pop(0)
            self.core_resets_seen += 1
            self.ignored, self.ignored_open = 0, False
        self.core_reset_between(span)
        kind = op.deferred[0]
        if kind == "action":
            self.action(op, span)
        elif kind == "mask":
            self.mask_access(op, span)
        elif kind == "action_status":
            op.filter_status = (self.order, self.ignored, self.ignored_open)

    def core_reset_between(self, span):
        while self.core_resets and self.core_resets[0][0] <= span[1]:
            start, end = self.core_resets[0]
            if end < span[0]:
                self.core_resets.pop(0)
                self.core_resets_seen += 1
                self.ignored, self.ignored_open = 0, False
            else:
                self.ignored_open = True
                return

    def action(self, op, span):
        _, value, slot, controls = op.deferred
        chips, bits = value & 0xFFFF, value >> 16 & 0xF
        if not chips or not bits:
            return
        named = [chip for chip in range(16) if chips >> chip & 1]
        pending = [self.chips[chip].pending(span) for chip in named]
        if bits & FREEZE:
            bits &= ~START
        action = Action(bits, chips, slot, tuple(controls), self.order, span)
        if None in pending:
            # A repeat of the last action of every named chip, both taken at once with the timer stopped, leaves
            # the chips as they are whether it is taken or ignored, so only the ignored count is open from here.
            if True not in pending and self.repeats(action, named, span):
                self.ignored_open = True
            else:
                raise CaseError(f"ACTION at {span[0]:.0f} ns may meet the end of an earlier action of chips "
                                f"{[c for c, p in zip(named, pending) if p is None]}, so whether it is ignored is "
                                f"not predicted")
        elif True in pending:
            self.ignored = (self.ignored + 1) & 0xFF
            return
        for chip in named:
            if chip not in action.takings:
                action.takings[chip] = self.schedule(self.chips[chip], action, span)
        for chip in named:
            self.chips[chip].actions.append(action)
            if bits & COMMIT:
                self.chips[chip].bank ^= 1

    def repeats(self, action, named, span):
        """Whether action repeats the last action of every chip it names, without a commit and with the same
        mode, and both are taken at once at one stop with no stage frame between them. The takings are kept
        in the action."""
        for chip in named:
            last = self.chips[chip].last_action()
            if last is None or last.bits != action.bits or action.bits & COMMIT or \
                    last.controls[chip] != action.controls[chip]:
                return False
            taking = self.schedule(self.chips[chip], action, span)
            before = last.takings[chip]
            if not (taking.stopped and before.stopped and taking.position == before.position):
                return False
            action.takings[chip] = taking
        return True

    def schedule(self, chip_filter, action, span):
        """A chip takes an action at the first frame start or Missing descriptor of slot S or later that
        reaches its stage once the action is there, never by a running timer alone. While the timer is
        stopped and the stage empty, it takes an action for a slot at most that of the next run at once."""
        frames = chip_filter.frames
        arrive_first = span[0]
        arrive_last = span[1] + CROSS_NS + (SCAN * CYCLE_NS if action.bits & COMMIT else 0)
        slot_start = action.slot * self.slot_ns
        pixel_list = read_list(chip_filter.memory[chip_filter.bank ^ 1]) if action.bits & COMMIT else None
        label = f"ACTION for slot {action.slot} at {span[0]:.0f} ns, chip {chip_filter.chip}"
        free = self.generation_free(chip_filter, action, arrive_first)
        stopped = self.stopped_take(frames, action, arrive_first, arrive_last, pixel_list, label, free)
        if stopped is not None:
            return stopped
        if slot_start > self.horizon_ns:
            # the frame timer never reaches the slot within the run
            return Taking(action, len(frames), NEVER, NEVER, action.slot, pixel_list)
        position = None
        for number, frame in enumerate(frames):
            if frame.slot < action.slot or frame.start[1] + ACTION_MARGIN_NS < arrive_first:
                continue
            if arrive_last + ACTION_MARGIN_NS > frame.start[0]:
                raise CaseError(f"{label}: the action may reach the chip while the frame start or descriptor of "
                                f"slot {frame.slot} passes, so the frame it starts with is not predicted")
            position = number
            break
        if position is None:
            raise CaseError(f"{label}: no frame start or descriptor of slot {action.slot} or later reaches the "
                            f"stage after the action within the run, so its taking is not predicted")
        later = frames[position]
        earlier = frames[position - 1] if position else None
        for frame in (earlier, later):
            if frame is not None and frame.certainty != EXACT:
                raise CaseError(f"{label}: the frame of slot {frame.slot} next to the action is not "
                                f"predicted, so neither is the action")
        earliest, latest = later.start
        if free + ACTION_MARGIN_NS > earliest:
            raise CaseError(f"{label}: the clear may wait for a free histogram generation past the frame start "
                            f"or descriptor of slot {later.slot}, so where it is taken is not predicted")
        for start, end in self.sensor_resets + self.stops:
            if start <= latest + ACTION_MARGIN_NS and end + ACTION_MARGIN_NS >= arrive_first:
                raise CaseError(f"{label}: a clk_sensor reset or a clock stop falls while the action is pending")
        shown = later.descriptor[1] if later.kind != KIND_MISSING else None
        return Taking(action, position, earliest, latest, later.slot, pixel_list, shown)

    def generation_free(self, chip_filter, action, arrive_first):
        """The time from which a clear surely finds a free histogram generation, BEFORE_RUN when it surely finds
        one on arrival. Only a clear behind GENERATIONS - 1 advances of the chip within HOLD_SLOTS slots can wait,
        and it waits at most HOLD_SLOTS slots past the first of those advances."""
        if not action.bits & CLEAR:
            return BEFORE_RUN
        window = HOLD_SLOTS * self.slot_ns
        advances = sorted(earlier.takings[chip_filter.chip].latest for earlier in chip_filter.actions
                          if earlier.bits & CLEAR and earlier.takings[chip_filter.chip].latest < NEVER)
        recent = [latest for latest in advances if latest >= arrive_first - window]
        if len(recent) < GENERATIONS - 1:
            return BEFORE_RUN
        return recent[-(GENERATIONS - 1)] + window

    def stopped_take(self, frames, action, arrive_first, arrive_last, pixel_list, label, free):
        """The taking of an action at once while the frame timer is stopped, or None. The action must reach
        the chip surely after the stop has landed, or be pending through the stop with no frame start or
        descriptor of slot S or later before it, and the stage must surely be empty before the restart."""
        for stop in self.run_stops:
            restart = NEVER if stop.restart is None else stop.restart
            if arrive_first >= restart:
                continue
            before = [number for number, frame in enumerate(frames) if frame.start[0] < stop.first]
            after = len(before)
            if arrive_last + ACTION_MARGIN_NS < stop.first and any(
                    frame.slot >= action.slot and frame.start[0] > arrive_last for frame in frames[:after]):
                # a frame before the stop takes it
                return None
            if arrive_last + ACTION_MARGIN_NS > stop.first and arrive_first < stop.last + ACTION_MARGIN_NS:
                raise CaseError(f"{label}: the action may reach the chip while RUN is cleared, so where it is "
                                f"taken is not predicted")
            if action.slot > stop.next_slot:
                return None
            if any(frame.start[1] + ACTION_MARGIN_NS > stop.first for frame in frames[:after]) or \
                    any(frame.start[0] < restart for frame in frames[after:]):
                raise CaseError(f"{label}: a frame may reach the stage near the RUN clear at {stop.first:.0f} "
                                f"ns or while it lasts, so the stopped take is not predicted")
            empty = max([stop.last + STOP_SETTLE_NS] + [frames[number].descriptor[1] for number in before])
            earliest = max(arrive_first, stop.first + STOP_SETTLE_NS)
            latest = max(arrive_last, empty, free) + ACTION_MARGIN_NS
            if latest + ACTION_MARGIN_NS > restart:
                raise CaseError(f"{label}: the stage may not be empty before the restart, so the stopped take "
                                f"is not predicted")
            for start, end in self.sensor_resets + self.stops:
                if start <= latest + ACTION_MARGIN_NS and end + ACTION_MARGIN_NS >= arrive_first:
                    raise CaseError(f"{label}: a clk_sensor reset or a clock stop falls while the action is "
                                    f"pending")
            return Taking(action, after, earliest, latest, stop.next_slot, pixel_list, stopped=True)
        return None

    def slot_of(self, ns):
        return int(ns // self.slot_ns)

    def mask_access(self, op, span):
        _, chip, word, data = op.deferred
        chip_filter = self.chips[chip]
        pending = chip_filter.pending(span)
        label = f"chip {chip} mask word {word}"
        op.check, op.label = "mask window", label
        if pending is None:
            raise CaseError(f"{label} at {span[0]:.0f} ns: the access may meet the end of an action of the chip, "
                            f"so its answer is not predicted")
        for start, end in self.stops:
            if not op.opcode and start - READ_MARGIN_NS <= span[1] and span[0] <= end + READ_MARGIN_NS:
                raise CaseError(f"{label} at {span[0]:.0f} ns: the sensor clock may be stopped, so the "
                                f"clk_sensor answer may time out")
        op.filter_done = True
        if pending:
            op.status, op.data = 2, 0
            return
        shadow = chip_filter.memory[chip_filter.bank ^ 1]
        if op.opcode:
            shadow[word] = data & WORD_MASK
            op.status, op.data = 0, data & WORD_MASK
        else:
            op.status, op.data = 0, shadow[word]

    # after pass 1

    def finish_run(self, stop_ns, next_slot=None):
        """Actions whose slot the frame timer never reaches stay pending. One for a slot at most next_slot,
        the slot that a restart would begin, would be taken at the final stop, which the cases do not do."""
        self.stop_ns = stop_ns
        if stop_ns is None:
            return
        for chip_filter in self.chips:
            for action in chip_filter.actions:
                taking = action.takings[chip_filter.chip]
                if taking.stopped:
                    continue
                if taking.position >= len(chip_filter.frames) and taking.earliest > stop_ns - ACTION_MARGIN_NS:
                    if taking.earliest < stop_ns + ACTION_MARGIN_NS:
                        raise CaseError(f"ACTION for slot {action.slot}: RUN is cleared close to its slot start")
                    if next_slot is not None and action.slot <= next_slot:
                        raise CaseError(f"ACTION for slot {action.slot}: pending at the final RUN clear, which "
                                        f"takes it at once, and that is not modelled")
                    taking.earliest = taking.latest = NEVER

    def apply_masks(self):
        """Masked data and the removed count of every Frame descriptor, as its block carries them."""
        for chip_filter in self.chips:
            for frame, pixel_list in zip(chip_filter.frames, chip_filter.lists_by_frame()):
                descriptor = frame.descriptor_ref
                if descriptor is None or frame.certainty != EXACT or frame.kind != 0:
                    continue
                masked = mask_frame(frame.data, pixel_list)
                descriptor.data = masked.words
                descriptor.removed = masked.removed

    # pass 2: reads

    def resolve(self, op, window):
        if getattr(op, "filter_done", False):
            return
        kind = op.deferred[0]
        if kind in ("mask", "action", "action_status") and not getattr(op, "filter_host", False):
            # ops of the reads after the run, which follow every op of pass 1
            self.host_op(op, window)
        if kind == "mask":
            return
        op.filter_done = True
        if kind == "action":
            op.check, op.label = "register reply", "ACTION"
            return
        if kind == "action_status":
            self.resolve_status(op, window)
            return
        if window is not None:
            for start, end in self.stops:
                if start - READ_MARGIN_NS <= window[1] and window[0] <= end + READ_MARGIN_NS:
                    raise CaseError(f"read at {window[0]:.0f} ns: the sensor clock may be stopped, so the "
                                    f"clk_sensor answer may time out")
        if kind == "bin":
            _, chip, number = op.deferred
            op.check, op.label = "histogram bin", f"chip {chip} bin {number}"
            values = self.chips[chip].query(window, lambda s: (s.bins_low[number], s.bins_high[number]), op.label)
        else:
            _, chip, offset = op.deferred
            name = CHIP_NAMES[offset]
            op.check, op.label = "chip register", f"chip {chip} {name}"
            getter = {10: lambda s: (s.pixel_status(),) * 2, 11: lambda s: (s.done_slot,) * 2,
                      12: lambda s: s.removed, 13: lambda s: s.kept, 15: lambda s: s.frames}[offset]
            values = self.chips[chip].query(window, getter, op.label)
        self.set_values(op, values, window)

    def set_values(self, op, values, window):
        if any(high is None for _, high in values):
            raise CaseError(f"{op.label} read at {window[0] if window else 0:.0f} ns: a frame the model does not "
                            f"predict may have counted, so the read is not predicted")
        if all(low == high for low, high in values):
            exact = sorted(low for low, _ in values)
            op.data = exact[0]
            if len(exact) > 1:
                op.allowed = tuple(exact)
            return
        op.low = op.data = min(low for low, _ in values)
        op.high = max(high for _, high in values)

    def resolve_status(self, op, window):
        order, ignored, ignored_open = op.filter_status
        op.check, op.label = "action status", "ACTION_STATUS"
        span = (BEFORE_RUN, BEFORE_RUN) if window is None else window
        first, last = span[0] - READ_MARGIN_NS, span[1] + READ_MARGIN_NS
        value = ignored << 16
        mask = 0xFFFFFFFF if not ignored_open else 0xFF00FFFF
        if getattr(op, "after_core_reset", False):
            # the clk_core copy of the pending bits may still follow its reset
            mask &= 0xFFFF0000
        for chip_filter in self.chips:
            for action in chip_filter.actions:
                if action.order > order:
                    continue
                taking = action.takings[chip_filter.chip]
                if last < taking.earliest:
                    value |= 1 << chip_filter.chip
                elif first <= taking.shown_until + CROSS_NS:
                    mask &= ~(1 << chip_filter.chip)
        op.data = value
        op.data_mask = mask


CHIP_NAMES = {10: "PIXEL_STATUS", 11: "ACTION_DONE", 12: "PIXELS_REMOVED", 13: "PIXELS_KEPT",
              14: "HIST_CONTROL", 15: "HIST_FRAMES"}


# Stage frames from the run

def cycles_ns(cycles):
    return cycles * CYCLE_NS


def stage_frames(chip, descriptors, stream, config, uncertain_slots, stops, commit_cycle, timer):
    """The frames that pass one chip's mask stage, in order, with their times and how well the model knows
    them. Frames of slots the model leaves open around a clk_sensor reset may pass in part or not at all
    (WHOLE gives the full frame as the bound). A frame whose data a clock stop may hit, and a Truncated
    frame, pass an unknown part of their words (UNKNOWN)."""
    slot_cycles = config.slot_cycles
    sent = {}
    for frame in stream.frames:
        if timer.running(frame.start + RX_LATENCY):
            sent.setdefault(timer.slot_of(frame.start + RX_LATENCY), frame)
    frames = []
    for descriptor in descriptors:
        if descriptor.slot in uncertain_slots:
            continue
        origin = sent.get(descriptor.slot)
        if descriptor.kind == KIND_MISSING:
            # Where the chip sent a frame, the decoder may have started it before it gave up, and a frame
            # start with no descriptor leaves the stage in a frame, so the Missing descriptor may not be
            # a place to take an action.
            window = (cycles_ns(descriptor.time), cycles_ns(commit_cycle(descriptor, timer) + STAGE_LAG))
            frames.append(StageFrame(descriptor.slot, KIND_MISSING, EXACT if origin is None else WHOLE, [],
                                     window, window[0], window))
            continue
        header = origin.start + RX_LATENCY if origin else descriptor.time - slot_cycles // 2
        kind = descriptor.kind
        certainty = EXACT if kind == 0 else UNKNOWN
        hit = stop_hit(origin, stops) if origin is not None else None
        if hit == "data":
            kind, certainty = None, UNKNOWN
        elif hit == "header" and certainty == EXACT:
            kind, certainty = None, WHOLE
        done = descriptor.time + RX_EXTRA
        frames.append(StageFrame(descriptor.slot, kind, certainty,
                                 list(descriptor.data), (cycles_ns(header), cycles_ns(header + RX_EXTRA + STAGE_LAG)),
                                 cycles_ns(done + STAGE_LAG),
                                 (cycles_ns(descriptor.time), cycles_ns(commit_cycle(descriptor, timer)
                                                                        + STAGE_LAG)),
                                 descriptor if certainty == EXACT else None))
    for slot in sorted(uncertain_slots):
        origin = sent.get(slot)
        if origin is None:
            continue
        header = origin.start + RX_LATENCY
        end = origin.start + 16 * (origin.length + 4) + RX_LATENCY + RX_EXTRA
        certainty = UNKNOWN if origin.kept is not None or stop_hit(origin, stops) == "data" else WHOLE
        frames.append(StageFrame(slot, None, certainty, list(origin.data),
                                 (cycles_ns(header), cycles_ns(header + RX_EXTRA + STAGE_LAG)),
                                 cycles_ns(end + STAGE_LAG),
                                 (cycles_ns(end), cycles_ns((slot + 2) * slot_cycles + STAGE_LAG))))
    frames.sort(key=lambda frame: frame.slot)
    return frames


def stop_hit(frame, stops):
    """Whether a clock stop (first and last bit) meets the frame's header or counter words, its later words,
    or nothing."""
    end = frame.start + 16 * (frame.length + 4)
    result = None
    for first, last in stops:
        if last < frame.start or first >= end:
            continue
        if first >= frame.start + 32 or last >= frame.start + 32:
            return "data"
        result = "header"
    return result
