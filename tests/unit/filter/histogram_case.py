#!/usr/bin/env python3
"""Cases for the histogram bench and their check against a reference model.

usage: histogram_case.py gen CASE DIR      write the case files into DIR
       histogram_case.py check DIR         check DIR/capture.txt against the model
       histogram_case.py list              the case names
"""

import json
import os
import random
import sys

FULL = 0xFFFFFFFF
ROW_LIMIT, COLUMN_LIMIT = 575, 1151
SOFT_LOSS = 3          # feed items of the last three cycles before a soft reset may be lost
FRAME_LAG = 64         # HIST_FRAMES follows within 64 cycles
READ_LATENCY = (4, 6)  # host_read_done after host_read


# ---------------------------------------------------------------------------
# case building
# ---------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.items = []
        self.script = []
        self.options = {"seed": seed, "read_rate": 0}
        self.expect = []

    def item(self, gap=0, state=None, frame=None, clear=0, start=0, freeze=0, mode=None,
             reset=None, reset_cycles=4, read_after=0):
        value = (gap << 96) | (clear << 93) | (start << 92) | (freeze << 91)
        if state is not None:
            row, cb, pb, ca, pa = state
            value |= (1 << 95) | (row << 80) | (cb << 69) | (pb << 66) | (ca << 55) | (pa << 52)
        if frame is not None:
            before, after = frame
            value |= (1 << 94) | (before << 39) | (after << 26)
        if mode is not None:
            value |= (1 << 22) | (mode[0] << 24) | (mode[1] << 23)
        if reset is not None:
            value |= (1 << (21 if reset == "soft" else 20)) | (reset_cycles << 16) | (read_after << 15)
        self.items.append(value)
        return len(self.items) - 1

    def state(self, gap=0, **flags):
        rng = self.rng
        row = rng.randint(0, 575)
        cb = rng.randint(0, 1151)
        pb = rng.randint(1, 4)
        first = rng.randint(0, pb - 1)
        pa = rng.choice([0, pb - first, rng.randint(0, pb - first)])
        return self.item(gap, state=(row, cb, pb, cb + first if pa else rng.randint(0, 2047), pa),
                         **flags)

    def frame(self, gap=40, **flags):
        rng = self.rng
        before = rng.choice([0, rng.randint(0, 600), rng.randint(0, 4104)])
        return self.item(gap, frame=(before, rng.randint(0, before)), **flags)

    def traffic(self, count, frame_every=30, gap_choices=(0, 0, 0, 1, 3)):
        """States back to back and Frame descriptors at least 40 cycles apart."""
        since = 0
        for k in range(count):
            if since >= frame_every:
                self.frame(gap=40)
                since = 0
                self.item(40, state=self.random_state())
            else:
                self.item(self.rng.choice(gap_choices), state=self.random_state())
            since += 1

    def random_state(self):
        rng = self.rng
        row = rng.choice([rng.randint(0, 575), rng.randint(0, 1023)])
        cb = rng.choice([rng.randint(0, 1151), rng.randint(0, 2047)])
        pb = rng.randint(1, 4)
        first = rng.randint(0, pb - 1)
        pa = rng.randint(0, pb - first)
        ca = cb + first if pa else rng.randint(0, 2047)
        return (row, cb & 0x7FF, pb, ca & 0x7FF, pa)

    # script
    def op(self, code, value=0, high=0):
        self.script.append((code << 56) | (high << 32) | (value & 0xFFFFFFFF))

    def wait(self, cycles):
        self.op(0x01, cycles)

    def wait_item(self, index):
        self.op(0x02, index)

    def read_bins(self, first=0, last=511):
        self.op(0x03, last, first)

    def preload(self, index, value, reference=0):
        self.op(0x04, value, (reference << 12) | index)

    def background(self, on):
        if not on and self.items:
            self.wait_item(len(self.items) - 1)
        self.op(0x05, int(on))

    def focus(self, first, last):
        """Background reads of bins first to last only."""
        self.op(0x06, last, first)

    def pause_and_read(self, first=0, last=511, gap=4500, settle=50, **flags):
        """A pause in the feed, in which every bin from first to last is read."""
        hold = self.item(gap, state=(0, 0, 1, 0, 1), **flags)
        self.wait_item(hold - 1)
        self.wait(settle)
        self.read_bins(first, last)
        self.wait_item(hold)
        return hold

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "items.hex"), "w") as handle:
            for value in self.items:
                handle.write("%032x\n" % value)
            handle.write("%032x\n" % (1 << 90))
        self.op(0x0F)
        with open(os.path.join(directory, "script.hex"), "w") as handle:
            for value in self.script:
                handle.write("%016x\n" % value)
        with open(os.path.join(directory, "options.txt"), "w") as handle:
            handle.write(" ".join("+%s=%s" % item for item in sorted(self.options.items())) + "\n")
        meta = {"name": self.name, "items": ["%x" % v for v in self.items], "expect": self.expect}
        with open(os.path.join(directory, "meta.json"), "w") as handle:
            json.dump(meta, handle)


def case_modes(case):
    """Every mode before and after the mask, each read back in full."""
    for mode in (0, 1, 2):
        for after in (0, 1):
            case.item(200, clear=1, start=1, mode=(mode, after))
            case.traffic(600, frame_every=25)
            case.item(40, freeze=1)
            # states while frozen are not counted
            for _ in range(40):
                case.item(0, state=case.random_state())
            case.frame(40)
            case.pause_and_read()


def case_range(case):
    """Rows above 575 and columns above 1151 are not counted, pixel by pixel."""
    states = []
    for row in (0, 1, 574, 575, 576, 577, 700, 1023):
        for column in (0, 3, 1147, 1148, 1149, 1150, 1151, 1152, 1200, 2044, 2047):
            for pixels in (1, 2, 4):
                if column + pixels - 1 <= 2047:
                    states.append((row, column, pixels))
    for mode in (0, 1):
        for after in (0, 1):
            case.item(200, clear=1, start=1, mode=(mode, after))
            for row, column, pixels in states:
                case.item(1, state=(row, column, pixels, column, pixels))
            case.frame(40)
            case.pause_and_read()


def case_saturate(case):
    """Bins held near the top saturate at 0xFFFFFFFF."""
    plan = [(0, 0, [(200, 800, 4), (201, 804, 4)]), (1, 0, [(100, 10, 4)]), (2, 0, [])]
    for mode, after, hits in plan:
        case.item(200, clear=1, start=1, mode=(mode, after))
        pause = case.item(4000, state=(0, 0, 1, 0, 1))
        case.wait_item(pause - 1)
        case.wait(1300)
        for index, value in ((200, FULL - 6), (201, FULL), (50, FULL - 1), (100, FULL - 3),
                             (511, FULL - 2), (7, 0x7FFFFFFF)):
            case.preload(index, value, reference=3)
        case.wait_item(pause)
        for k in range(12):
            if mode == 0:
                case.item(0, state=(5, 800, 4, 800, 4))      # bin 200
                case.item(0, state=(5, 804, 4, 804, 4))      # bin 201
                case.item(0, state=(5, 200, 3, 200, 3))      # bin 50
            elif mode == 1:
                case.item(0, state=(200, 0, 4, 0, 4))        # bin 100
                case.item(0, state=(100, 0, 4, 0, 4))        # bin 50
            else:
                case.item(40, frame=(600, 511))              # bin 511
                case.item(40, frame=(7, 7))                  # bin 7
        case.pause_and_read()


def case_clear(case):
    """A hit shortly after a clear to a high bin is kept (design review U4),
    and every bin reads 0 after a clear until it is updated."""
    rng = case.rng
    case.item(100, clear=1, start=1, mode=(0, 0))
    case.traffic(300)
    for delay in (0, 1, 2, 3, 5, 8, 13, 40, 100, 170, 250, 400, 511, 600):
        column = rng.randint(1000, 1151)
        case.item(1100, clear=1)
        case.item(delay, state=(3, column, 1, column, 1))
        case.item(rng.randint(0, 3), state=(4, 1151 - column % 3, 1, 0, 0))
        hold = case.item(1500, state=(9, 2, 1, 2, 1))
        case.wait_item(hold - 1)
        case.read_bins(240, 287)
        case.read_bins(0, 3)
        case.wait_item(hold)
    # mode 2 reaches the highest bins
    case.item(1100, clear=1, mode=(2, 1))
    for delay in (0, 2, 170, 300):
        case.item(delay, frame=(0, 511))
        case.item(40, frame=(0, 400 + delay % 100))
    case.pause_and_read(380, 511, settle=0)


def case_wrap(case):
    """24 clears a slot apart with traffic: a bin last updated before sixteen
    clears must still read 0, so the sweep must have passed it."""
    rng = case.rng
    case.item(100, clear=1, start=1, mode=(0, 0))
    case.background(True)
    case.options["read_rate"] = 20
    for clear in range(24):
        # one bin hit only in this generation, then the slot's traffic elsewhere
        column = 4 * (20 + clear * 11)
        case.item(1024, clear=1)
        case.item(0, state=(1, column, 1, column, 1))
        case.traffic(rng.randint(50, 400))
    case.background(False)
    case.pause_and_read()
    # the heaviest traffic of the specification: states of two cycles each
    # and host reads, sixteen clears 1,024 cycles apart
    case.background(True)
    for clear in range(20):
        case.item(1024 - 2 * 104 if clear else 100, clear=1)
        case.item(0, state=(2, 4 * (30 + clear), 1, 4 * (30 + clear), 1))
        for k in range(104):
            case.item(0, state=(rng.randint(0, 575), 4 * rng.randint(100, 280) + 2, 4,
                                4 * rng.randint(100, 280) + 2, 4))
        case.frame(1)
    case.background(False)
    case.pause_and_read()


def case_burst(case):
    """Forty clears a few cycles apart, each after a hit to a bin of its own.
    More than fifteen clears come within a pass of the sweep, so some must
    wait for clear_ready, and no bin of an earlier generation may count again
    when the generation comes round."""
    rng = case.rng
    case.item(100, clear=1, start=1, mode=(0, 0))
    for clear in range(40):
        column = 4 * (clear * 7 % 288)
        case.item(rng.randint(0, 3), state=(1, column, 1, column, 1))
        case.item(rng.randint(0, 3), clear=1)
    case.expect.append("clear held")
    case.pause_and_read()
    # Fifteen clears leave no free generation, so the power-up reset that
    # follows must wait for one, while reads of the bin hit before it give 0.
    for clear in range(15):
        case.item(2, clear=1)
    case.item(0, state=(1, 40, 1, 40, 1))
    case.focus(10, 10)
    case.options["read_rate"] = 30
    case.background(True)
    case.item(20, state=(3, 8, 1, 8, 1), reset="power", reset_cycles=5, read_after=1)
    case.item(2000, state=(3, 8, 1, 8, 1))
    case.background(False)
    case.expect.append("power held")
    case.focus(0, 511)
    case.pause_and_read()


def case_actions(case):
    """Counting only while started, clear keeps the counting state, the mode
    is taken only at a clear, and actions in the cycle of a state or frame
    come after it."""
    rng = case.rng
    case.item(100, state=(1, 4, 1, 4, 1))                           # stopped at power-up
    case.item(40, frame=(3, 3))
    case.item(40, start=1)
    case.item(0, state=(1, 8, 1, 8, 1))
    case.item(0, state=(1, 12, 2, 12, 2), freeze=1)                 # counted, then frozen
    case.item(0, state=(1, 16, 1, 16, 1))                           # not counted
    case.item(40, frame=(5, 5), start=1)                            # not counted, then started
    case.item(40, frame=(6, 6))
    case.item(10, state=(1, 20, 1, 20, 1), clear=1)                 # erased with the rest
    case.item(0, state=(1, 24, 1, 24, 1))                           # counted after the clear
    case.item(40, clear=1, mode=(1, 1))                             # mode 1 after the mask
    case.item(0, state=(7, 0, 4, 0, 2))                             # bin 3 += 2
    case.item(10, state=(8, 0, 4, 0, 4), mode=(2, 0))               # mode input only: still 1
    case.item(40, frame=(9, 1), freeze=1)                           # mode 1: no bin, frame counted
    case.item(40, frame=(9, 1))                                     # frozen: not counted
    case.item(40, clear=1)                                          # mode 2 before the mask, frozen
    case.item(40, frame=(9, 1))
    case.item(40, start=1, clear=1)
    case.item(40, frame=(9, 1))                                     # bin 9
    case.item(40, frame=(700, 1))                                   # bin 511
    case.item(40, frame=(4104, 1))                                  # bin 511
    case.pause_and_read()
    for k in range(200):
        flags = rng.choice([{}, {}, {"clear": 1}, {"start": 1}, {"freeze": 1}, {"clear": 1, "start": 1}])
        if rng.random() < 0.3:
            case.item(40, frame=(rng.randint(0, 600), rng.randint(0, 100)), **flags)
        else:
            case.item(rng.choice([0, 1, 5]), state=case.random_state(), **flags)
    case.pause_and_read()


def case_frames(case):
    """The frame count: every descriptor once, two within 32 cycles both counted."""
    case.item(100, clear=1, start=1, mode=(2, 0))
    for gap in (40, 33, 33, 100, 64, 40):
        case.item(gap, frame=(gap, gap))
    for gap in (300, 10, 300, 1, 300, 31):
        case.item(gap, frame=(gap % 7, gap % 5))
    for k in range(30):
        case.item(0, state=(k, 4 * k, 1, 4 * k, 1))
        case.item(33, frame=(k, k))
    case.wait(10)


def case_torn(case):
    """Back-to-back updates of one bin while it is read: never a torn value."""
    rng = case.rng
    case.options["read_rate"] = 100
    for mode, value in ((0, 0x0000FFF0), (0, 0x00FFFFF8), (1, 0xFFFFFF00), (0, 0x7FFFFFF0)):
        case.item(200, clear=1, start=1, mode=(mode, 0))
        pause = case.item(4000, state=(0, 0, 1, 0, 1))
        case.wait_item(pause - 1)
        case.wait(1300)
        case.preload(65, value, reference=3)
        case.preload(66, value, reference=3)
        case.wait_item(pause)
        case.focus(64, 67)
        case.background(True)
        for k in range(1500):
            if mode == 0:
                column = rng.choice([260, 264]) + rng.randint(0, 3)
                case.item(0, state=(rng.randint(0, 575), column, 1, column, 1))
            else:
                row = rng.choice([130, 131, 132, 133])
                case.item(0, state=(row, 0, rng.randint(1, 4), 0, 1))
        case.background(False)
        case.pause_and_read(64, 67)


def case_resets(case):
    """Soft resets keep bins, generation, frames and settings, apart from the
    last three cycles of feed; a power-up reset stops and empties the histogram.
    A read in the first cycle after each reset is answered."""
    rng = case.rng
    case.item(100, clear=1, start=1, mode=(1, 1))
    case.traffic(400)
    for k in range(4):
        case.item(0, state=case.random_state(), reset="soft", reset_cycles=rng.randint(1, 8),
                  read_after=1)
        case.traffic(200)
    case.pause_and_read()
    case.item(200, clear=1, mode=(0, 0))
    case.traffic(300)
    case.item(0, state=case.random_state(), reset="power", reset_cycles=5, read_after=1)
    case.pause_and_read()
    case.item(10, clear=1, start=1, mode=(0, 1))
    case.traffic(300)
    case.pause_and_read()


def case_random(case, seed):
    rng = case.rng
    case.options["read_rate"] = rng.choice([10, 30])
    case.background(True)
    for block in range(12):
        flags = rng.choice([{"clear": 1, "start": 1}, {"clear": 1}, {"start": 1}, {"freeze": 1},
                            {}])
        case.item(rng.choice([1, 40, 300]), mode=(rng.randint(0, 2), rng.randint(0, 1)), **flags)
        case.traffic(rng.randint(50, 500), frame_every=rng.randint(5, 40))
    case.background(False)
    case.pause_and_read(freeze=1)


CASES = ["modes", "range", "saturate", "clear", "wrap", "burst", "actions", "frames", "torn", "resets"] + \
    ["random%d" % s for s in range(1, 5)]


def generate(name, directory):
    seed = sum(ord(ch) for ch in name)
    case = Case(name, seed)
    if name.startswith("random"):
        case.rng = random.Random(int(name[6:]))
        case_random(case, int(name[6:]))
    else:
        globals()["case_" + name](case)
    case.write(directory)


# ---------------------------------------------------------------------------
# check
# ---------------------------------------------------------------------------

FIELDS = {"T": "ii", "H": "iii", "X": "iwi", "A": "ii", "R": "iihii", "O": "iiiii", "B": "i",
          "Y": "i", "Z": "i", "V": "iii", "W": "ii", "E": "iiiii"}


def parse(path):
    events = {key: [] for key in FIELDS}
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "ERROR":
                errors.append(line.strip())
                continue
            if key == "U":
                errors.append("cycle %s: %s" % (fields[1], " ".join(fields[2:])))
                continue
            kinds = FIELDS.get(key)
            if kinds is None or len(kinds) != len(fields) - 1:
                errors.append("unparsed line %d: %s" % (number, line.strip()))
                continue
            try:
                events[key].append([int(f, 16) if k == "h" else f if k == "w" else int(f)
                                    for k, f in zip(kinds, fields[1:])])
            except ValueError:
                errors.append("unknown value in line %d: %s" % (number, line.strip()))
    return events, errors


def decode(value):
    return {"state": (value >> 95) & 1, "frame": (value >> 94) & 1, "clear": (value >> 93) & 1,
            "start": (value >> 92) & 1, "freeze": (value >> 91) & 1,
            "row": (value >> 80) & 0x3FF, "cb": (value >> 69) & 0x7FF, "pb": (value >> 66) & 7,
            "ca": (value >> 55) & 0x7FF, "pa": (value >> 52) & 7,
            "fb": (value >> 39) & 0x1FFF, "fa": (value >> 26) & 0x1FFF}


def adds(item, mode, after):
    """(bin, pixels) added by one feed item in a mode."""
    if item["state"] and mode in (0, 1):
        row = item["row"]
        column, pixels = (item["ca"], item["pa"]) if after else (item["cb"], item["pb"])
        if row > ROW_LIMIT:
            return []
        counted = [column + i for i in range(pixels) if column + i <= COLUMN_LIMIT]
        if mode == 1:
            return [(row // 2, len(counted))] if counted else []
        bins = {}
        for column in counted:
            bins[column // 4] = bins.get(column // 4, 0) + 1
        return sorted(bins.items())
    if item["frame"] and mode == 2:
        pixels = item["fa"] if after else item["fb"]
        return [(min(pixels, 511), 1)]
    return []


class Checker:
    def __init__(self, directory):
        with open(os.path.join(directory, "meta.json")) as handle:
            self.meta = json.load(handle)
        self.items = [decode(int(v, 16)) for v in self.meta["items"]]
        self.events, errors = parse(os.path.join(directory, "capture.txt"))
        self.failures = list(errors)
        self.checks = 0
        self.notes = []

    def fail(self, text):
        if len(self.failures) < 20:
            self.failures.append(text)

    def check(self, condition, text):
        self.checks += 1
        if not condition:
            self.fail(text)
        return condition

    def run(self):
        events = self.events
        if not events["E"]:
            self.fail("the run did not end")
            return
        soft_starts = [c for c, kind, level in events["X"] if kind == "soft" and level == 1]
        timeline = []
        for c, index in events["T"]:
            timeline.append((c, 1, "item", index))
        for c, kind, level in events["X"]:
            timeline.append((c, 0, "reset", (kind, level)))
        for c, index, value in events["V"]:
            timeline.append((c, 2, "preload", (index, value)))
        for c, mode, after in events["H"]:
            timeline.append((c, 0, "control", (mode, after)))
        timeline.sort(key=lambda e: (e[0], e[1]))

        bins = [(0, 0)] * 512
        history = [[(-1, 0, 0)] for _ in range(512)]
        frames_log = []          # (cycle, lo, hi) counted frames and ("clear", cycle)
        clears = []
        counting, mode, after = 0, 0, 0
        control = (0, 0)
        expected_outputs = [(0, 0, 0, 0)]   # (cycle from which, counting, mode, after)
        taken = []
        in_reset = []

        def set_bin(b, lo, hi, cycle):
            bins[b] = (min(lo, FULL), min(hi, FULL))
            history[b].append((cycle, bins[b][0], bins[b][1]))

        for cycle, _, kind, value in timeline:
            if kind == "control":
                control = value
            elif kind == "preload":
                b, v = value
                set_bin(b, v, v, cycle)
            elif kind == "reset":
                reset_kind, level = value
                if level == 1:
                    in_reset.append([cycle, None])
                    if reset_kind == "power":
                        for b in range(512):
                            if bins[b] != (0, 0):
                                set_bin(b, 0, 0, cycle)
                        clears.append(cycle)
                        counting, mode, after = 0, 0, 0
                        expected_outputs.append((cycle, 0, 0, 0))
                elif in_reset and in_reset[-1][1] is None:
                    in_reset[-1][1] = cycle
                else:
                    in_reset.append([0, cycle])
            else:
                item = self.items[value]
                taken.append((cycle, item))
                lossy = any(cycle < s <= cycle + SOFT_LOSS for s in soft_starts)
                if counting:
                    for b, n in adds(item, mode, after):
                        lo, hi = bins[b]
                        set_bin(b, lo if lossy else lo + n, hi + n, cycle)
                    if item["frame"]:
                        frames_log.append((cycle, 0 if lossy else 1, 1))
                if item["clear"]:
                    for b in range(512):
                        if bins[b] != (0, 0):
                            set_bin(b, 0, 0, cycle)
                    clears.append(cycle)
                    mode, after = control
                if item["start"]:
                    counting = 1
                if item["freeze"]:
                    counting = 0
                if item["clear"] or item["start"] or item["freeze"]:
                    expected_outputs.append((cycle + 1, counting, mode, after))
        self.history = history
        self.clears = clears
        self.frames_log = frames_log
        self.in_reset = in_reset
        self.taken = taken
        self.check_reads()
        self.check_outputs(expected_outputs)
        self.check_frames()
        self.check_stalls()
        held = sum(clears for clears, _ in events["W"])
        power = sum(resets for _, resets in events["W"])
        if "clear held" in self.meta["expect"]:
            self.check(held > 0, "no clear waited for clear_ready")
        if "power held" in self.meta["expect"]:
            self.check(power > 0, "no power-up reset waited for a free generation")
        self.notes.append("clears held %d cycles, a power-up reset %d cycles" % (held, power))
        for c, in events["Y"]:
            self.fail("feed_ready high at cycle %d while in reset" % c)
            break

    def allowed(self, b, first, last):
        """Values of bin b from the one standing before cycle `first` to the
        last update up to cycle `last`."""
        values = []
        standing = None
        for cycle, lo, hi in self.history[b]:
            if cycle < first:
                standing = (lo, hi)
            elif cycle <= last:
                values.append((lo, hi))
        return [standing] + values

    def check_reads(self):
        requests = list(self.events["A"])
        answers = list(self.events["R"])
        latencies = []
        self.racing = 0
        position = 0
        for cycle, b, data, latency, outstanding in answers:
            while position < len(requests) and requests[position][0] < cycle - latency:
                position += 1
            if not self.check(position < len(requests) and requests[position][0] == cycle - latency,
                              "read answer at cycle %d with no request" % cycle):
                continue
            request = requests[position]
            position += 1
            latencies.append(latency)
            ranges = self.allowed(b, request[0], cycle)
            if len(ranges) > 1:
                self.racing += 1
            self.check(any(lo <= data <= hi for lo, hi in ranges),
                       "bin %d read at cycle %d gave %08x, the bin held %s" %
                       (b, request[0], data,
                        ", ".join("%08x" % lo if lo == hi else "%08x-%08x" % (lo, hi)
                                  for lo, hi in ranges)))
        answered = {c - l for c, _, _, l, _ in answers}
        for cycle, b in requests:
            if cycle not in answered:
                in_soft = any(start <= cycle + 8 and (end is None or cycle <= end + 1)
                              for start, end in self.in_reset)
                self.check(in_soft, "read of bin %d at cycle %d never answered" % (b, cycle))
        if latencies:
            low, high = READ_LATENCY
            self.check(low <= min(latencies) and max(latencies) <= high,
                       "reads answered after %d to %d cycles, the specification gives %d to %d" %
                       (min(latencies), max(latencies), low, high))
            self.notes.append("%d reads (%d during an update of their bin), %d to %d cycles" %
                              (len(latencies), self.racing, min(latencies), max(latencies)))

    def check_outputs(self, expected):
        actual = [(c, counting, mode, after) for c, counting, mode, after, _ in self.events["O"]]
        points = sorted({c for c, *_ in expected} | {c for c, *_ in actual})
        for point in points:
            if self.resetting(point):
                continue
            want = [e for e in expected if e[0] <= point][-1][1:]
            got = [a for a in actual if a[0] <= point]
            if not got:
                continue
            got = got[-1][1:]
            if not self.check(want == got, "cycle %d: counting, mode, after %s, expected %s" %
                              (point, got, want)):
                break
        end = self.events["E"][0]
        want = expected[-1][1:]
        self.check(tuple(end[1:4]) == want, "at the end counting, mode, after %s, expected %s" %
                   (end[1:4], want))

    def resetting(self, cycle):
        return any(start <= cycle and (end is None or cycle < end + 2) for start, end in self.in_reset)

    def frames_range(self, cycle):
        last_clear = max([c for c in self.clears if c < cycle] or [-1])
        hi = sum(h for c, l, h in self.frames_log if last_clear < c < cycle)
        lo = sum(l for c, l, h in self.frames_log if last_clear < c <= cycle - FRAME_LAG)
        return lo, hi

    def check_frames(self):
        changes = self.events["O"]
        for k, (cycle, _, _, _, frames) in enumerate(changes):
            if self.resetting(cycle):
                continue
            lo, hi = self.frames_range(cycle)
            if not self.check(lo <= frames <= hi, "cycle %d: HIST_FRAMES %d, expected %d to %d" %
                              (cycle, frames, lo, hi)):
                break
            following = changes[k + 1][0] - 1 if k + 1 < len(changes) else self.events["E"][0][0]
            while self.resetting(following) and following > cycle:
                following -= 1
            lo, hi = self.frames_range(following)
            if not self.check(lo <= frames <= hi, "cycle %d: HIST_FRAMES still %d, expected %d "
                              "to %d" % (following, frames, lo, hi)):
                break
        end = self.events["E"][0]
        lo, hi = self.frames_range(end[0])
        self.check(lo <= end[4] <= hi, "HIST_FRAMES %d at the end, expected %d to %d" %
                   (end[4], lo, hi))

    def check_stalls(self):
        """feed_ready is low only after a state whose run crosses into the next
        group of four columns, or while a host read enters the pipeline."""
        crossing = set()
        for cycle, item in self.taken:
            if item["state"] and ((item["cb"] % 4) + item["pb"] > 4 or
                                  (item["ca"] % 4) + item["pa"] > 4):
                crossing.add(cycle + 1)
        reads = {c for c, _ in self.events["A"]}
        unexplained = []
        for cycle, in self.events["B"]:
            if cycle in crossing or any(cycle - k in reads for k in range(0, 3)):
                continue
            if self.resetting(cycle) or cycle < 4:
                continue
            unexplained.append(cycle)
        self.check(not unexplained, "feed_ready low with no cause at cycles %s" % unexplained[:8])
        self.notes.append("%d stall cycles" % len(self.events["B"]))


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "list":
        print(" ".join(CASES))
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "gen":
        generate(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) == 3 and sys.argv[1] == "check":
        checker = Checker(sys.argv[2])
        try:
            checker.run()
        except Exception as error:
            print("ERROR check crashed: %r" % error)
            print("FAIL check crashed")
            raise
        for text in checker.failures:
            print("ERROR " + text)
        summary = "%d checks; %s" % (checker.checks, ", ".join(checker.notes))
        print("%s %s" % ("FAIL" if checker.failures else "PASS", summary))
        return 1 if checker.failures else 0
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
