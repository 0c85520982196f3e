#!/usr/bin/env python3
"""Writes the noisy-pixel mask and histogram cases into tests/cases. The lists
are picked from the frames that the model generates for each case, so that
they meet the data: python3 tests/cases/filter_cases.py"""

import json
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

from model.chip import chip_frames  # noqa: E402
from model.config import CONFIGS, normalize_case  # noqa: E402
from model.filter import entry_word  # noqa: E402

SLOT_NS = 12800
CHIPS = 16
ACTION_SLOT, ACTION, ACTION_STATUS = 0x0050, 0x0051, 0x0052
COMMIT, CLEAR, START, FREEZE = 1 << 16, 1 << 17, 1 << 18, 1 << 19
SOFT_RESET = 0x0003
RUN = 0x0005
CORE, SENSOR = 1, 2
PIXEL_STATUS, ACTION_DONE, PIXELS_REMOVED, PIXELS_KEPT, HIST_CONTROL, HIST_FRAMES = range(10, 16)


def chip_register(chip, offset):
    return 0x0100 + 16 * chip + offset


def mask_address(chip, word):
    return 0x1000 + 256 * chip + word


def bin_address(chip, number):
    return 0x2000 + 512 * chip + number


def read(address):
    return [address, 0, 0]


def write(address, value):
    return [address, 1, value & 0xFFFFFFFF]


def list_writes(chip, entries, columns=(), end=True, full_bitmap=False):
    """Writes of a whole bank: entries, the word after them, the bitmap."""
    ops = [write(mask_address(chip, offset), entry if isinstance(entry, int) else entry_word(*entry))
           for offset, entry in enumerate(entries)]
    if end and len(entries) < 220:
        ops.append(write(mask_address(chip, len(entries)), 0))
    bitmap = [0xFFFFFFFF if full_bitmap else 0] * 36
    for column in columns:
        bitmap[column // 32] |= 1 << (column % 32)
    ops += [write(mask_address(chip, 220 + index), word) for index, word in enumerate(bitmap)
            if word or full_bitmap]
    return ops


def status_reads(chips, offsets=(PIXEL_STATUS, ACTION_DONE, PIXELS_REMOVED, PIXELS_KEPT, HIST_CONTROL, HIST_FRAMES)):
    return [read(chip_register(chip, offset)) for chip in chips for offset in offsets]


class Client:
    """The case's requests, with their sessions and sequence numbers in the order they are sent. Requests
    before the run come first, then the run request that the model adds, then the running ones."""

    def __init__(self):
        self.entries = []
        self.session = 0
        self.sequence = 0

    def open(self):
        self.session += 1
        self.sequence = 0

    def send(self, at_ns, ops, **keys):
        if not self.session:
            self.open()
        for start in range(0, len(ops), 64):
            self.sequence += 1
            entry = {"at_ns": at_ns, "session": self.session, "sequence": self.sequence,
                     "ops": ops[start:start + 64]}
            if self.sequence == 1:
                entry["open"] = True
            entry.update(keys)
            if "after_reset" in entry:
                del entry["at_ns"]
            self.entries.append(entry)
            at_ns += 12000

    def run_request(self):
        if not self.session:
            self.open()
        self.sequence += 1


def case_frames(case):
    normal = normalize_case(case)
    config = CONFIGS[normal["config"]]
    total = (normal["slots"] + 1) * config.slot_cycles
    return [chip_frames(normal, chip, total) for chip in range(CHIPS)]


def rows(data):
    """(row, overflow, [(column, pixels)]) of well-formed data."""
    out = []
    index = 0
    while index < len(data):
        word = data[index]
        count = word & 0xF
        out.append((word >> 4 & 0x7FF, word >> 15, [(state >> 2 & 0x7FF, (state & 3) + 1)
                                                    for state in data[index + 1:index + 1 + count]]))
        index += 1 + count
    return out


def run_pixels(row, column, pixels):
    return [(row, column + k) for k in range(pixels) if column + k <= 1151]


def sorted_entries(pixels, limit=220):
    return sorted(set(pixels))[:limit]


def dump(name, case):
    with open(os.path.join(HERE, name + ".json"), "w") as handle:
        json.dump(case, handle, indent=1)
        handle.write("\n")


def base_chips(occupancy, **keys):
    gaps = ("zero", "one", "toggle", "toggle_b")
    return [dict({"occupancy": occupancy, "gap": gaps[chip % 4]}, **keys) for chip in range(CHIPS)]


# mask_pixels

def mask_pixels():
    case = {"config": "short", "slots": 16, "seed": 211, "final_reads": "all", "final_masks": [0, 5],
            "chips": base_chips(0.45)}
    case["chips"][0]["noisy"] = [[100, 40], [100, 502], [100, 504], [333, 7], [401, 1151]]
    case["chips"][6]["noisy"] = [[20, 0], [575, 1151]]
    for chip in range(CHIPS):
        case["chips"][chip]["occupancy_steps"] = [[8, 0], [10, 0.45]]
    frames = case_frames(case)
    rng = random.Random(5)
    lists = {}

    # isolated noisy pixels and the worked example with column 7 in the bitmap
    lists[0] = ([(100, 40), (100, 502), (100, 504), (401, 1151)], [7])

    # wholly masked rows
    wholly = []
    for frame in frames[1][2:7]:
        row, _, states = rng.choice(rows(frame.data))
        for column, pixels in states:
            wholly += run_pixels(row, column, pixels)
    lists[1] = (sorted_entries(wholly), [])

    # one whole state in rows of three or more
    partly = []
    for frame in frames[2][2:12]:
        for row, _, states in rows(frame.data):
            if len(states) >= 3:
                column, pixels = states[1]
                partly += run_pixels(row, column, pixels)
                break
    lists[2] = (sorted_entries(partly), [])

    # runs of four trimmed at the front, at the back, and masked inside
    runs = []
    for number, frame in enumerate(frames[3][2:14]):
        fours = [(row, column) for row, _, states in rows(frame.data) for column, pixels in states if pixels == 4]
        for pick, (row, column) in enumerate(fours[:3]):
            kind = (number + pick) % 4
            runs += [[(row, column)], [(row, column + 3)], [(row, column + 1)],
                     [(row, column), (row, column + 1), (row, column + 3)]][kind]
    lists[3] = (sorted_entries(runs), [])

    # whole columns through the bitmap, with both ends of the column range
    seen = sorted({column for frame in frames[4][2:10] for _, _, states in rows(frame.data) for column, _ in states})
    lists[4] = ([], [0, 1151] + rng.sample(seen, 12))

    # overflow rows: one state goes from some, every state from one
    overflow = []
    whole_done = False
    for frame in frames[5][2:16]:
        for row, flag, states in rows(frame.data):
            if flag and len(states) == 9:
                if not whole_done:
                    for column, pixels in states:
                        overflow += run_pixels(row, column, pixels)
                    whole_done = True
                else:
                    column, pixels = states[4]
                    overflow += run_pixels(row, column, pixels)
    lists[5] = (sorted_entries(overflow), [])

    # noisy pixels at both corners of the pixel range
    lists[6] = ([(20, 0), (575, 1151)], [])

    client = Client()
    at_ns = -150000
    for chip, (entries, columns) in sorted(lists.items()):
        ops = list_writes(chip, entries, columns)
        # read back the first entries and the first bitmap word of the shadow list
        ops += [read(mask_address(chip, word)) for word in (0, 1, len(entries), 220)]
        client.send(at_ns, ops)
        at_ns += 12000 * ((len(ops) + 63) // 64)
    client.send(at_ns, [read(mask_address(0, word)) for word in range(8)] + [write(ACTION_SLOT, 2),
                write(ACTION, COMMIT | 0x7F), read(ACTION_STATUS), read(mask_address(0, 0)),
                write(mask_address(1, 0), 5)] + status_reads([0]))
    client.run_request()

    # slot 9 carries empty frames on every chip, so the counts stand still
    client.send(9 * SLOT_NS + 2000, [read(ACTION_STATUS)] + status_reads(range(7), (PIXEL_STATUS, ACTION_DONE)))
    client.send(9 * SLOT_NS + 6000, status_reads(range(7), (PIXELS_REMOVED, PIXELS_KEPT)))
    client.send(9 * SLOT_NS + 9000, [read(mask_address(chip, 0)) for chip in range(7)])
    case["registers"] = client.entries
    case["expect"] = {"events": 16, "clean_chips": list(range(CHIPS))}
    dump("mask_pixels", case)


# mask_commit

def mask_commit():
    case = {"config": "short", "slots": 18, "seed": 223, "final_reads": "all", "final_masks": [0, 1, 2],
            "chips": base_chips(0.9, max_length=50)}
    for chip in range(CHIPS):
        case["chips"][chip]["skew_bits"] = (128, 96, 64, 0)[chip % 4]
    # full frames of chips 0 to 3 run past the next slot start, and their noisy pixels in the last rows
    # arrive after it
    for chip in (0, 1, 2, 3):
        case["chips"][chip]["noisy"] = [[560 + chip, 100 + chip], [570, 900]]
        case["chips"][chip]["length"] = "full"
    case["chips"][3]["noisy"].append([575, 10])
    frames = case_frames(case)
    rng = random.Random(7)

    def pixels_from(chip, first, last, count):
        found = []
        for frame in frames[chip][first:last]:
            for row, _, states in rows(frame.data):
                column, pixels = rng.choice(states)
                found += run_pixels(row, column, pixels)
        return rng.sample(sorted(set(found)), min(count, len(found)))

    client = Client()
    # chips 0 to 3 get lists in mid-run, chip 3's out of order after its third entry
    first_lists = {0: sorted_entries([(560, 100), (570, 900)] + pixels_from(0, 5, 12, 30)),
                   1: sorted_entries([(561, 101), (570, 900)] + pixels_from(1, 5, 12, 30)),
                   2: sorted_entries(pixels_from(2, 5, 12, 40))}
    # chip 3's list ends at its third entry, which is below the second: (575, 10) stays unmasked
    first_lists[3] = [(563, 103), (570, 900), (100, 5), (575, 10)]
    client.send(-60000, [write(ACTION_SLOT, 0)])
    client.run_request()
    at_ns = 2 * SLOT_NS + 1000
    for chip, entries in sorted(first_lists.items()):
        client.send(at_ns, list_writes(chip, entries) + [read(mask_address(chip, 0))])
        at_ns += 3000
    # the commit of chips 0 to 3 at slot 6, written in slot 4
    client.send(4 * SLOT_NS + 300, [write(ACTION_SLOT, 6), write(ACTION, COMMIT | 0xF), read(ACTION_STATUS),
                                    write(ACTION_SLOT, 99)])
    # while pending: window accesses answer status 2, an ACTION naming chip 2 is ignored and counted, and
    # ACTIONs without a chip or an action are ignored and not counted
    client.send(5 * SLOT_NS + 300, [read(mask_address(0, 0)), write(mask_address(1, 5), 0x80010001),
                                    write(ACTION, CLEAR | 0x0104), write(ACTION, 0x0010), write(ACTION, START),
                                    read(ACTION_STATUS), read(mask_address(4, 0)), read(ACTION_SLOT)])
    # after the swap: the shadow is the bank that was active, empty here
    client.send(8 * SLOT_NS + 300, [read(ACTION_STATUS)] + [read(mask_address(chip, 0)) for chip in range(4)]
                + status_reads(range(4), (PIXEL_STATUS, ACTION_DONE)))
    # a new list for chip 1 in the other bank, none for chip 0, and both commit at slot 11: chip 0 swaps
    # back to its empty bank
    second = sorted_entries(pixels_from(1, 9, 16, 25))
    client.send(8 * SLOT_NS + 3000, list_writes(1, second) + [write(ACTION_SLOT, 11), write(ACTION, COMMIT | 0x3)])
    client.send(13 * SLOT_NS + 300, [read(ACTION_STATUS)] + status_reads(range(4), (PIXEL_STATUS, ACTION_DONE))
                + [read(mask_address(1, 0)), read(mask_address(0, 0))])
    case["registers"] = client.entries
    case["expect"] = {"events": 18, "clean_chips": list(range(CHIPS))}
    dump("mask_commit", case)


# mask_worst

def mask_worst():
    case = {"config": "short", "slots": 12, "seed": 227, "start_ns": 1100000, "final_reads": "all",
            "final_bins": [0, 14], "chips": base_chips(1.0, length="full", max_length=50, skew_bits=128)}
    frames = case_frames(case)
    client = Client()
    at_ns = -1080000
    for chip in range(CHIPS):
        # 220 entries from the pixels the frames carry, spread over the rows, so every state meets entries
        # around it and the walk crosses long runs of them
        pixels = sorted({pixel for frame in frames[chip][:12] for row, _, states in rows(frame.data)
                         for column, count in states for pixel in run_pixels(row, column, count)})
        step = max(1, len(pixels) // 220)
        entries = pixels[::step][:220]
        if chip >= 14:
            ops = list_writes(chip, entries, full_bitmap=True)
        else:
            columns = [32 * word + (7 * word + chip) % 32 for word in range(36)]
            ops = list_writes(chip, entries, columns)
        ops += [write(chip_register(chip, HIST_CONTROL), 4 * (chip % 2))]
        client.send(at_ns, ops)
        at_ns += 12000 * ((len(ops) + 63) // 64)
    client.send(at_ns, [write(ACTION_SLOT, 0), write(ACTION, COMMIT | CLEAR | START | 0xFFFF), read(ACTION_STATUS)])
    client.run_request()
    case["registers"] = client.entries
    case["expect"] = {"events": 12, "clean_chips": list(range(CHIPS)), "ring_wait": 256}
    dump("mask_worst", case)


# histogram

def histogram():
    case = {"config": "short", "slots": 20, "seed": 229, "final_reads": "all", "final_bins": list(range(8)),
            "chips": base_chips(1.0, length="full")}
    for chip in range(8):
        case["chips"][chip]["noisy"] = [[50, 300 + 4 * chip], [51, 301], [300, 12]]
        case["chips"][chip]["length"] = "drawn"
        case["chips"][chip]["occupancy"] = 0.8
    frames = case_frames(case)
    rng = random.Random(11)
    client = Client()
    at_ns = -150000
    controls = {0: 0, 1: 4, 2: 1, 3: 5, 4: 2, 5: 6, 6: 3, 7: 4}
    for chip in range(8):
        found = [pixel for frame in frames[chip][:20] for row, _, states in rows(frame.data)
                 for column, count in rng.sample(states, 1) for pixel in run_pixels(row, column, count)]
        entries = sorted_entries([(50, 300 + 4 * chip), (300, 12)] + rng.sample(found, 40))
        ops = list_writes(chip, entries, [301]) + [write(chip_register(chip, HIST_CONTROL), controls[chip]),
                                                   read(chip_register(chip, HIST_CONTROL))]
        client.send(at_ns, ops)
        at_ns += 12000 * ((len(ops) + 63) // 64)
    client.send(at_ns, [write(ACTION_SLOT, 1), write(ACTION, COMMIT | CLEAR | START | 0x7F),
                        write(ACTION_SLOT, 9), write(ACTION, START | 0x80), read(ACTION_STATUS)])
    client.run_request()
    # clear chips 0 to 2 at slot 6 while they count, and change chip 1's mode while that clear is pending
    client.send(4 * SLOT_NS + 300, [write(ACTION_SLOT, 6), write(ACTION, CLEAR | 0x07), read(ACTION_STATUS),
                                    write(chip_register(1, HIST_CONTROL), 2), read(chip_register(1, HIST_CONTROL))])
    # freeze chips 3 to 5 at slot 8, start and freeze together on chip 6 (the freeze wins)
    client.send(6 * SLOT_NS + 300, [write(ACTION_SLOT, 8), write(ACTION, FREEZE | 0x38),
                                    write(ACTION, START | FREEZE | 0x40), read(ACTION_STATUS)])
    # frozen chips read back mid-run, bin for bin where the bins hold counts
    reads = status_reads(range(3, 7), (PIXEL_STATUS, ACTION_DONE, HIST_FRAMES))
    for chip in (3, 4, 5):
        reads += [read(bin_address(chip, number)) for number in range(0, 288, 9)]
    client.send(10 * SLOT_NS + 1000, reads)
    # clear and freeze chip 0 at slot 12: every bin reads 0 until chip 0 starts again at slot 15
    client.send(10 * SLOT_NS + 9000, [write(ACTION_SLOT, 12), write(ACTION, CLEAR | FREEZE | 0x01)])
    client.send(13 * SLOT_NS + 1000, [read(bin_address(0, number)) for number in range(0, 512, 8)])
    client.send(13 * SLOT_NS + 9000, [write(ACTION_SLOT, 15), write(ACTION, START | 0x01)]
                + status_reads([0], (PIXEL_STATUS, ACTION_DONE, HIST_FRAMES)))
    client.send(16 * SLOT_NS + 1000, [read(ACTION_STATUS)] + status_reads(range(8), (PIXEL_STATUS, ACTION_DONE)))
    case["registers"] = client.entries
    case["expect"] = {"events": 20, "clean_chips": list(range(CHIPS))}
    dump("histogram", case)


# filter_resets

# A clk_sensor reset written at SLOT + 6 us, while the uplink is quiet, fires and ends at a fixed time, and a
# request sent FIRST_ACCESS_NS after the write has its first op presented in the first clk_core cycle after
# the release (tuned on the testbench, as the reset monitor confirms).
RESET_WRITE_NS = 7000
FIRST_ACCESS_NS = 4541
OP_BYTES_NS = 64


def filter_resets():
    # resets by the testbench's reset client in mid-traffic, then resets written by the case's own client in
    # quiet stretches, each with a timed access in the first cycle after it
    quiet = (16, 23, 30)
    case = {"config": "short", "slots": 39, "seed": 233, "final_reads": "all", "final_bins": [0, 1, 4, 5, 9],
            "final_masks": [1], "chips": base_chips(0.2),
            "resets": [{"domain": "sensor", "at_ns": 5 * SLOT_NS + 2000, "cycles": 40},
                       {"domain": "core", "at_ns": 10 * SLOT_NS + 2000, "cycles": 40}]}
    for chip in range(CHIPS):
        base = 0.7 if chip >= 12 else 0.2
        case["chips"][chip]["occupancy"] = base
        case["chips"][chip]["occupancy_steps"] = [step for slot in quiet for step in ([slot - 3, 0], [slot + 2, base])]
        if 4 <= chip < 8:
            case["chips"][chip]["noisy"] = [[40 + chip, 700], [300, 7 + chip]]
    frames = case_frames(case)
    rng = random.Random(13)
    client = Client()
    setup = []
    for chip in range(CHIPS):
        found = [pixel for frame in frames[chip][:5] for row, _, states in rows(frame.data)
                 for column, count in rng.sample(states, 1) for pixel in run_pixels(row, column, count)]
        noisy = [tuple(pixel) for pixel in case["chips"][chip].get("noisy", [])]
        entries = sorted_entries(noisy + rng.sample(found, min(20, len(found))))
        setup += list_writes(chip, entries, [100 + chip]) + [write(chip_register(chip, HIST_CONTROL), chip % 7)]
    client.send(-150000, setup)
    client.send(-20000, [write(ACTION_SLOT, 1), write(ACTION, COMMIT | CLEAR | START | 0xFFFF)])
    client.run_request()

    def first_access(slot, domain, ops, release):
        # sessions far above those of the reset client, whose probe trains open one session each
        client.session += 1000
        client.sequence = 0
        write_ns = slot * SLOT_NS + RESET_WRITE_NS
        client.send(write_ns, [write(SOFT_RESET, SENSOR if domain == "sensor" else CORE)])
        if domain == "sensor":
            # the engine takes a request once its last byte is in, so each op beyond two comes later
            client.send(write_ns + FIRST_ACCESS_NS - OP_BYTES_NS * (len(ops) - 2), ops,
                        lands={"port": "sensor_access", "release": release, "presented": 1})
        else:
            client.send(0, ops, after_reset={"domain": "core", "count": 2, "offset_ns": 112},
                        lands={"port": "core_request", "release": 2, "presented_max": 3})

    common = [read(ACTION_SLOT), read(ACTION_STATUS), read(chip_register(2, HIST_CONTROL)),
              write(chip_register(2, HIST_CONTROL), 2), read(chip_register(0, PIXEL_STATUS)),
              read(chip_register(0, ACTION_DONE)), read(chip_register(0, PIXELS_REMOVED)),
              read(chip_register(0, PIXELS_KEPT)), read(chip_register(0, HIST_FRAMES)),
              read(mask_address(1, 0)), read(bin_address(0, 3)), write(ACTION, 0x0001)]
    # one access per read target of the clk_sensor handshake comes first after each clk_sensor reset
    first_access(quiet[0], "sensor", [read(chip_register(0, PIXEL_STATUS))] + common, 3)
    first_access(quiet[1], "sensor", [read(mask_address(1, 0)), write(mask_address(1, 200), 0x1234)] + common, 4)
    first_access(quiet[2], "sensor", [read(bin_address(0, 2))] + common, 5)
    # an action pending over the clk_core reset, and an ignored one counted before it
    client.send(33 * SLOT_NS + 1000, [write(ACTION_SLOT, 38), write(ACTION, FREEZE | 0x1000),
                                      write(ACTION, CLEAR | 0x1000), read(ACTION_STATUS)])
    first_access(35, "core", [read(ACTION_STATUS), read(ACTION_SLOT), read(chip_register(5, HIST_CONTROL)),
                              write(mask_address(1, 201), 0x5678), read(mask_address(1, 201)),
                              write(ACTION_SLOT, 38), write(ACTION, CLEAR | 0x0002)] + common[4:11], 6)
    client.send(37 * SLOT_NS + 9000, [read(ACTION_STATUS), read(ACTION_SLOT)]
                + status_reads([1, 12], (PIXEL_STATUS, ACTION_DONE)))
    case["registers"] = client.entries
    dump("filter_resets", case)


# filter_master_loss

def filter_master_loss():
    with open(os.path.join(HERE, "master_loss.json")) as handle:
        base = json.load(handle)
    case = {"config": "short", "slots": 18, "seed": 41, "final_reads": "all", "final_bins": [0, 1, 6],
            "lanes": base["lanes"], "clocks": base["clocks"], "chips": base["chips"]}
    for chip in case["chips"]:
        chip["occupancy"] = min(chip["occupancy"], 0.08)
    for chip in range(4):
        case["chips"][chip]["noisy"] = [[10 + chip, 500], [20, 600 + chip]]
    # the loss lands after every chip's frame of slot 5 and before the next header
    case["faults"] = [{"type": "master_loss", "from_ns": 5 * SLOT_NS + 7000, "to_ns": 92000, "lock_ns": 5000}]
    frames = case_frames(case)
    rng = random.Random(17)
    client = Client()
    setup = []
    for chip in range(CHIPS):
        found = [pixel for frame in frames[chip][:16] for row, _, states in rows(frame.data)
                 for column, count in rng.sample(states, 1) for pixel in run_pixels(row, column, count)]
        noisy = [tuple(pixel) for pixel in case["chips"][chip].get("noisy", [])]
        entries = sorted_entries(noisy + rng.sample(found, min(25, len(found))))
        setup += list_writes(chip, entries, [200 + chip]) + [write(chip_register(chip, HIST_CONTROL), chip % 7)]
    client.send(-150000, setup)
    client.send(-20000, [write(ACTION_SLOT, 1), write(ACTION, COMMIT | CLEAR | START | 0xFFFF)])
    client.run_request()
    # an action taken on the local clock, and reads between the two switches
    client.send(6 * SLOT_NS + 9000, [write(ACTION_SLOT, 8), write(ACTION, CLEAR | 0x0040), read(ACTION_STATUS)])
    client.send(7 * SLOT_NS + 9000, [read(ACTION_STATUS)] + status_reads(range(8, 16), (PIXEL_STATUS, ACTION_DONE)))
    client.send(12 * SLOT_NS + 9000, [read(ACTION_STATUS)] + status_reads([6], (PIXEL_STATUS, ACTION_DONE)))
    case["registers"] = client.entries
    case["expect"] = {"events": 18, "clean_chips": list(range(CHIPS)),
                      "reasons": [{"slot": 5, "chip": 0, "reason": 7}, {"slot": 9, "chip": 15, "reason": 7}]}
    dump("filter_master_loss", case)


# hist_clears

def hist_clears():
    # chip 0 counts slots 2 to 5 and RUN is cleared at the end of slot 5. One request then clears the
    # histogram sixteen times while the timer is stopped, each clear taken at once, all within one sweep pass
    case = {"config": "short", "slots": 6, "seed": 239, "final_reads": "all", "final_bins": [0],
            "chips": base_chips(0.2)}
    case["chips"][0]["occupancy"] = 0.08
    frames = case_frames(case)
    counted = set()
    for frame in frames[0][2:6]:
        for row, _, states in rows(frame.data):
            for column, pixels in states:
                counted.update(pixel // 4 for _, pixel in run_pixels(row, column, pixels))
    # 29 bins fit into the request after the clears
    bins = sorted(counted)[:29]
    reads = [read(chip_register(0, HIST_FRAMES))] + [read(bin_address(0, number)) for number in bins]
    client = Client()
    client.send(-20000, [write(chip_register(0, HIST_CONTROL), 0), write(ACTION_SLOT, 2),
                         write(ACTION, CLEAR | START | 0x0001), read(ACTION_STATUS)])
    client.run_request()
    stop_ns = 5 * SLOT_NS + 10000
    client.send(stop_ns, [write(RUN, 0)])
    client.send(stop_ns + 10000, reads)
    ops = [write(ACTION_SLOT, 0), read(ACTION_STATUS)]
    for _ in range(16):
        ops += [write(ACTION, CLEAR | 0x0001), read(ACTION_STATUS)]
    # the frame count and every bin read 0 after the clears, whatever the model predicts
    expect = [[index, 0] for index in range(len(ops), len(ops) + len(reads))]
    client.send(stop_ns + 30000, ops + reads, expect_data=expect)
    case["registers"] = client.entries
    case["expect"] = {"events": 6, "clean_chips": list(range(CHIPS))}
    dump("hist_clears", case)


def main():
    mask_pixels()
    mask_commit()
    mask_worst()
    histogram()
    filter_resets()
    filter_master_loss()
    hist_clears()


if __name__ == "__main__":
    main()
