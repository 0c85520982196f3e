"""Receive co-simulation: the model's lanes and decoders against cosim_top."""

import argparse
import json
import os
import random
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import chip as chipgen  # noqa: E402
from model.config import CHIPS, CONFIGS, GAPS, RX_LATENCY, CaseError, load_case, normalize_case  # noqa: E402
from model.receive import KIND_MISSING, KIND_TRUNCATED, Decoder, LaneReceiver  # noqa: E402
from model.run import (SWITCH_EVENT_CYCLES, build_requests, check_edges, clock_pauses, clock_slots,  # noqa: E402
                       ns_to_cycles, run_changes, run_timer, switch_tagger, total_cycles)

# RTL cycle of a lane word minus the model's, with the sample phases below
LATENCY = 4
# The harness gives each switch event LATENCY cycles after the model's, in the middle of the window the
# model allows at the top level. The RTL writes a lane word into the decoder's ring this many cycles after
# the model's word time, less the top level's ring delay, which the model's tags assume.
COSIM_RING_SHIFT = 5
PHASES = (2, 3)
SHORT_SLOT = CONFIGS["short"].slot_cycles

# cycles kept between a RUN clear and a descriptor decision of the model
STOP_MARGIN = 16

# counter halves that make header aliases (low bits 01, 0101, ... and 0x5555)
ALIAS_HALVES = (0x0000, 0x0001, 0x0005, 0x0015, 0x0055, 0x1555, 0x5555, 0x0155, 0xFFFF, 0x0002)


# Cases

def random_chips(rng):
    chips = []
    for chip in range(CHIPS):
        low = rng.choice(ALIAS_HALVES) if rng.random() < 0.5 else rng.randrange(1 << 16)
        high = rng.choice(ALIAS_HALVES) if rng.random() < 0.6 else rng.randrange(1 << 16)
        occupancy = rng.choice((0.0, 0.05, 0.2, 0.5, 0.9, 1.0, rng.random()))
        chips.append({"gap": rng.choice(GAPS), "occupancy": occupancy, "counter_start": high << 16 | low,
                      "latency": 40 + 11 * chip + rng.randrange(0, 60)})
    return chips


def random_fault(rng, config, chips):
    slot = config.slot_cycles
    kind = rng.choice(("counter_jump", "counter_flip", "truncate", "lane_dead", "chip_stuck", "restart",
                       "restart", "master_loss"))
    chip = rng.randrange(CHIPS)
    header = chips[chip]["latency"]
    frame = rng.randrange(2, 6)
    if kind == "counter_jump":
        return {"type": kind, "chip": chip, "frame": frame, "delta": rng.choice((1000, -3, 2, 0x10000))}
    if kind == "counter_flip":
        return {"type": kind, "chip": chip, "frame": frame, "bit": rng.randrange(32)}
    if kind == "truncate":
        return {"type": kind, "chip": chip, "frame": frame, "words": rng.randrange(0, 12)}
    if kind in ("lane_dead", "chip_stuck"):
        first = frame * slot + header + rng.choice((-200, 150, 400, 700))
        length = rng.choice((1, 2, 3)) * slot + rng.randrange(-100, 100)
        fault = {"type": kind, "from_bit": first, "to_bit": first + length, "level": rng.randrange(2)}
        if kind == "lane_dead":
            fault["lane"] = 2 * chip + rng.randrange(2)
        else:
            fault["chip"] = chip
        return fault
    if kind == "restart":
        offset = rng.choice((-400, -200, 0, 150, 300, 500))
        return {"type": kind, "chip": chip, "bit": frame * slot + header + offset,
                "counter": rng.choice((0, 77, 4096, 123456, 0x55550000, 0x00010001, rng.randrange(1 << 32)))}
    slot_ns = config.slot_ns
    start = (frame + 0.2 + 0.3 * rng.random()) * slot_ns
    return {"type": kind, "from_ns": start, "to_ns": start + rng.choice((1, 2)) * slot_ns,
            "lock_ns": rng.choice((1000, 3000))}


def generated_case(seed, config_name="short", slots=10, faults=1, accept=None):
    """A random case that keeps the model's edge rules; accept(case), where given, may refuse a draw too by
    raising CaseError."""
    rng = random.Random(seed)
    config = CONFIGS[config_name]
    for _ in range(100):
        chips = random_chips(rng)
        raw = {"config": config_name, "slots": slots, "seed": seed, "chips": chips,
               "faults": [random_fault(rng, config, chips) for _ in range(faults)]}
        try:
            case = normalize_case(raw)
            total_bits, streams = chipgen.generate(case)
            check_edges(case, config, streams)
            clock_slots(case, config)
            if accept is not None:
                accept(case)
            return case
        except CaseError:
            continue
    raise RuntimeError(f"seed {seed}: no valid case drawn")


def special_case(name):
    """Cases the random draw rarely gives: they may break the model's edge rules on purpose."""
    slot = SHORT_SLOT
    kind, _, value = name.partition("_")
    if kind == "shift":
        # a chip restarted a few bits off its old grid inside a toggling gap
        shift = int(value)
        chips = [{"gap": "toggle", "occupancy": 0.1 * (chip % 4), "counter_start": 0x00000100 * chip}
                 for chip in range(CHIPS)]
        faults = [{"type": "restart", "chip": chip, "bit": 4 * slot + 40 + 11 * chip + shift, "counter": 0x1000 * chip}
                  for chip in range(0, CHIPS, 3)]
        return normalize_case({"config": "short", "slots": 10, "seed": 500 + shift, "chips": chips, "faults": faults})
    if kind == "early":
        # empty frames whose D1 counter half is L + 1, in a toggling gap
        chips = [{"gap": "toggle", "occupancy": 0.0, "counter_start": 0x00010000 | (chip << 4)} for chip in range(CHIPS)]
        return normalize_case({"config": value, "slots": 8 if value == "short" else 3, "seed": 600, "chips": chips})
    if kind == "aliasfull":
        # counter halves that alias at many offsets after the header
        halves = (0x5555, 0x1555, 0x0555, 0x0155, 0x0055, 0x0015, 0x0005, 0x0001)
        chips = [{"gap": ("toggle", "toggle_b", "zero", "one")[chip % 4], "occupancy": (0.0, 0.4, 0.9)[chip % 3],
                  "counter_start": halves[chip % 8] << 16 | halves[(chip + int(value)) % 8]} for chip in range(CHIPS)]
        return normalize_case({"config": "full", "slots": 3, "seed": 700 + int(value), "chips": chips})
    if kind == "runstop":
        # RUN cleared at a random point of a slot and set again at a random phase, then cleared for good
        number = int(value)
        rng = random.Random(800 + number)
        chips = random_chips(rng)
        for index, chip in enumerate(chips):
            chip["latency"] = min(chip["latency"], SHORT_SLOT // 4 - 1 - index)
        slot_ns = CONFIGS["short"].slot_ns
        first = (3 + rng.random()) * slot_ns
        restart = first + rng.choice((0.6, 1, 2.5)) * slot_ns + rng.random() * slot_ns
        last = restart + (4 + rng.random()) * slot_ns
        # The RTL decides a frame a few cycles after the model does, and samples the lock a cycle earlier at
        # the end of a slot, so a stop right at a decision, or a restart that puts a lock change at the end of
        # a slot, is moved on by 500 ns.
        for _ in range(20):
            writes = [{"at_ns": at, "session": 1, "sequence": 2 + index, "ops": [[5, 1, bit]]}
                      for index, (at, bit) in enumerate(((first, 0), (restart, 1), (last, 0)))]
            raw = {"config": "short", "slots": 20, "seed": 800 + number, "chips": chips, "registers": writes}
            timer = run_timer(CONFIGS["short"], run_changes(build_requests(normalize_case(raw))[1]))
            raw["slots"] = timer.stops[-1][1] + 1
            case = normalize_case(raw)
            model = model_run(case)
            decided = [d.time for chip in model[5] for d in chip]
            stops = [cycle for cycle, _ in timer.stops
                     if any(-STOP_MARGIN <= cycle - t <= STOP_MARGIN for t in decided)]
            ends = [timer.slot_last(slot) for slot in range(timer.restarts[0][1], raw["slots"])]
            changes = [change for lane in model[4] for change, _ in lane.locked]
            tie = any(end is not None and abs(change - end) <= STOP_MARGIN for end in ends for change in changes)
            if not stops and not tie:
                return case
            first += 500 * (timer.stops[0][0] in stops)
            last += 500 * (timer.stops[-1][0] in stops)
            restart += 500 * tie
        raise RuntimeError(f"{name}: no stop and restart times found that keep the margins")
    raise ValueError(f"unknown special case {name}")


SPECIAL = ["shift_2", "shift_4", "shift_6", "shift_-2", "shift_-4", "shift_-14", "early_short", "early_full",
           "aliasfull_1", "aliasfull_2"] + [f"runstop_{number}" for number in range(1, 25)]


def case_list(count, full):
    cases = [(f"seed{seed}", ("generated", seed, "short")) for seed in range(1, count + 1)]
    cases += [(f"full{seed}", ("generated", seed, "full")) for seed in range(1, full + 1)]
    cases += [(name, ("special", name, None)) for name in SPECIAL]
    folder = os.path.join(ROOT, "tests", "cases")
    for file in sorted(os.listdir(folder)):
        if file.endswith(".json"):
            cases.append((file[:-5], ("file", os.path.join(folder, file), None)))
    return cases


def case_config(spec):
    kind, value, config_name = spec
    if kind == "file":
        with open(value) as handle:
            return json.load(handle)["config"]
    if kind == "special":
        return "full" if value.startswith(("aliasfull", "early_full")) else "short"
    return config_name


def build_case(spec):
    kind, value, config_name = spec
    if kind == "file":
        return load_case(value)
    if kind == "special":
        return special_case(value)
    if config_name == "full":
        return generated_case(value + 100000, "full", slots=4, faults=0)
    return generated_case(value)


# Model side, with a count of the rule paths each case takes

class CountingLane(LaneReceiver):
    def __init__(self, *args, counts):
        super().__init__(*args)
        self.counts = counts

    def count(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    def found(self, position, length):
        a = self.a
        role = a.role if a is not None else None
        second = a.second if a is not None else None
        super().found(position, length)
        if self.a is not a:
            self.count({None: "lane start", "stale": "lane start after a miss"}.get(role, "lane replace"))
        elif role == "candidate" and second is None and a.second is not None:
            self.count("lane second header")
        elif role == "candidate" and self.grid is not None and a.position % 16 == self.grid and a.in_run:
            self.count("lane kept on the trailer grid")

    def check(self, time, tracker):
        role = tracker.role
        super().check(time, tracker)
        if role == "candidate" and tracker is self.a and tracker.role == "alive":
            self.count("lane confirm")
        elif role == "candidate" and self.a is None:
            self.count("lane candidate fails")
        elif role == "alive" and tracker.role == "stale":
            self.count("lane trailer miss")

    def check_second(self, time, tracker):
        super().check_second(time, tracker)
        if tracker is self.a and tracker.role == "alive":
            self.count("lane confirm on the second header")

    def own(self, time, tracker):
        role = tracker.role
        super().own(time, tracker)
        if role == "alive" and tracker.role == "stale":
            self.count("lane header miss")
        elif role == "stale" and self.a is None:
            self.count("lane stale lock dropped")


class CountingDecoder(Decoder):
    def __init__(self, *args, counts, **keys):
        super().__init__(*args, **keys)
        self.counts = counts

    def count(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    def try_acquire(self, now):
        replacing = self.frame is not None
        acquired = super().try_acquire(now)
        if acquired:
            self.count("decoder replaces an acquired frame" if replacing else "decoder acquires")
        return acquired

    def on_cycle(self, now, batch):
        frame = self.frame
        committed = len(self.descriptors)
        super().on_cycle(now, batch)
        if frame is not None and any(relock for _, _, relock in batch):
            self.count("decoder relock truncates" if len(self.descriptors) > committed else "decoder relock drops")

    def commit(self, descriptor, now):
        super().commit(descriptor, now)
        if descriptor.frame_switch:
            self.count("decoder frame tagged at a clock switch")
        if descriptor.kind == KIND_MISSING:
            self.count("decoder Missing")
        elif descriptor.kind == KIND_TRUNCATED:
            self.count("decoder Truncated at the deadline" if descriptor.status & 1 else "decoder Truncated")
        elif descriptor.status & 2:
            self.count("decoder one-lane Frame")
        elif descriptor.status != 0xC0000000:
            self.count("decoder Frame with errors")


def model_run(case, counts=None):
    """The model's lanes and decoders. RUN writes of the case land in the middle of their window, and the
    harness drives the run bit so that the RTL's timer stops and restarts at exactly those cycles."""
    config = CONFIGS[case["config"]]
    _, writes, _, _ = build_requests(case)
    timer = run_timer(config, run_changes(writes))
    restarts = [cycle for cycle, _ in timer.restarts]
    total_bits, streams = chipgen.generate(case, total_cycles(case, config, timer), restarts,
                                           config.slot_cycles if restarts else 0)
    flags = clock_slots(case, config)
    events = switch_times(case, config)
    resets = [(ns_to_cycles(r["at_ns"]), r["cycles"]) for r in case["resets"] if r["domain"] == "sensor"]
    lanes, descriptors = [], []
    horizon = total_bits + RX_LATENCY + 64
    counts = {} if counts is None else counts
    for stream in streams:
        outputs = [CountingLane(stream.lanes[side], total_bits, config, resets, counts=counts).run()
                   for side in (0, 1)]
        lanes += outputs
        tagger = switch_tagger(case, config, stream.chip, [(e + COSIM_RING_SHIFT, e + COSIM_RING_SHIFT)
                                                            for e in events], 0, delays=(0, 0))
        decoder = CountingDecoder(config, outputs, lambda slot: flags.get(slot, (False, False)), resets, timer,
                                  counts=counts, switch_tag=tagger)
        descriptors.append(decoder.run(horizon))
    return total_bits, streams, flags, resets, lanes, descriptors, timer


def switch_times(case, config):
    """Model cycle of each switch event that the harness gives: the middle of the top level's window."""
    return [(first + last) // 2 + SWITCH_EVENT_CYCLES for first, last in clock_pauses(case, config)]


def write_stimulus(path, case, total_bits, flags, resets, timer):
    rng = random.Random(case["seed"])
    with open(path, "w") as handle:
        handle.write(f"run_cycles {total_bits + RX_LATENCY + 64 + LATENCY + 16}\n")
        # The RTL's decoder takes a lane word one cycle after it is sent, together with the timer state of
        # the cycle it was sent in, so the timer stops and restarts LATENCY cycles after the model's, as its
        # words come.
        for cycle, _ in timer.stops:
            handle.write(f"stop {cycle + LATENCY}\n")
        for cycle, _ in timer.restarts:
            handle.write(f"restart {cycle + LATENCY}\n")
        handle.write("phases " + " ".join(str(rng.choice(PHASES)) for _ in range(2 * CHIPS)) + "\n")
        handle.write("switch_at " + " ".join(str(e + LATENCY) for e in switch_times(case, CONFIGS[case["config"]]))
                     + "\n")
        handle.write("local " + " ".join(str(s) for s, (_, local) in sorted(flags.items()) if local) + "\n")
        # The RTL sees a bit LATENCY cycles after the model does, so its
        # reset comes as much later to clear the same bits.
        for at, cycles in resets:
            handle.write(f"reset {at + LATENCY} {cycles}\n")


# RTL side

def read_trace(path):
    lanes = {lane: {"words": [], "locked": []} for lane in range(2 * CHIPS)}
    chips = {chip: {"descriptors": [], "words": [], "starts": []} for chip in range(CHIPS)}
    errors = []
    end = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "L":
                lanes[int(fields[1])]["words"].append((int(fields[2]), int(fields[3], 16), fields[4] == "1",
                                                       fields[5] == "1"))
            elif tag == "K":
                lanes[int(fields[1])]["locked"].append((int(fields[2]), fields[3] == "1"))
            elif tag == "S":
                chips[int(fields[1])]["starts"].append(int(fields[2]))
            elif tag == "W":
                chips[int(fields[1])]["words"].append((int(fields[2]), int(fields[3], 16)))
            elif tag == "D":
                values = [int(v, 16) for v in fields[3:7]]
                chips[int(fields[1])]["descriptors"].append((int(fields[2]), values))
            elif tag == "E":
                errors.append(" ".join(fields[1:]))
            elif tag == "end":
                end = int(fields[1])
            elif tag not in ("start", "P"):
                errors.append(f"unparsed trace line: {line.strip()}")
    if end is None:
        errors.append("trace has no end line")
    return lanes, chips, errors


def decode_descriptor(values):
    low, slot, counter, status = values
    return {"kind": low & 3, "flags": (low >> 2) & 0xF, "words": (low >> 8) & 0x7FF, "slot": slot,
            "counter": counter, "status": status, "reserved": (low >> 6 & 3) | (low >> 19)}


# Comparison

def compare(case, model, trace):
    total_bits, streams, flags, resets, model_lanes, model_descriptors, _ = model
    rtl_lanes, rtl_chips, errors = trace
    differences = [("harness", e) for e in errors]
    horizon = total_bits + RX_LATENCY

    for lane in range(2 * CHIPS):
        expected = [(t, w, r) for t, w, r in model_lanes[lane].words if t < horizon]
        got = [entry for entry in rtl_lanes[lane]["words"] if entry[0] < horizon + LATENCY]
        count = min(len(expected), len(got))
        for index in range(count):
            t, word, relock = expected[index]
            t_rtl, word_rtl, relock_rtl, locked_rtl = got[index]
            locked = model_lanes[lane].locked_at(t)
            if word != word_rtl:
                differences.append(("lane word", f"lane {lane} word {index} at {t}: model {word:04x}, RTL {word_rtl:04x}"))
                break
            if relock != relock_rtl:
                differences.append(("lane relock", f"lane {lane} word {index} at {t}: model relock {int(relock)}, "
                                                   f"RTL {int(relock_rtl)}"))
                break
            if t_rtl - t != LATENCY:
                differences.append(("lane latency", f"lane {lane} word {index}: model at {t}, RTL at {t_rtl}"))
                break
            if locked != locked_rtl:
                differences.append(("lane locked", f"lane {lane} word {index} at {t}: model locked {int(locked)}, "
                                                   f"RTL {int(locked_rtl)}"))
                break
        else:
            if len(expected) != len(got):
                differences.append(("lane count", f"lane {lane}: model {len(expected)} words, RTL {len(got)}"))

    # The last slot of a run is cut short, so descriptors are compared for the
    # case's slots only.
    for chip in range(CHIPS):
        expected = [d for d in model_descriptors[chip] if d.slot < case["slots"]]
        got = [(t, v) for t, v in rtl_chips[chip]["descriptors"] if v[1] < case["slots"]]
        words = rtl_chips[chip]["words"]
        starts = rtl_chips[chip]["starts"]
        count = min(len(expected), len(got))
        for index in range(count):
            want = expected[index]
            commit_time, values = got[index]
            have = decode_descriptor(values)
            previous_commit = got[index - 1][0] if index else -1
            last_start = max([s for s in starts if previous_commit < s <= commit_time], default=None)
            streamed = [w for t, w in words if last_start is not None and last_start < t < commit_time]
            # The decoder's own clock_switch is the frame's tag, not the slot's flag.
            flags = want.relocked | want.lock_lost << 1 | bool(want.frame_switch) << 2 | want.local_clock << 3
            fields = {"kind": want.kind, "flags": flags, "slot": want.slot, "counter": want.counter,
                      "status": want.status, "words": want.words, "reserved": 0}
            bad = [name for name, value in fields.items() if have[name] != value]
            if not bad and want.kind == 0 and streamed != list(want.data):
                bad = ["data"]
            if bad:
                detail = ", ".join(f"{name} model {fields[name]:#x} RTL {have[name]:#x}" for name in bad
                                   if name != "data")
                if "data" in bad:
                    detail = f"data words differ ({len(want.data)} in the model, {len(streamed)} from the RTL)"
                differences.append(("descriptor " + bad[0], f"chip {chip} descriptor {index} (model slot "
                                                            f"{want.slot}): {detail}"))
                break
        else:
            if len(expected) != len(got):
                differences.append(("descriptor count", f"chip {chip}: model {len(expected)} descriptors, "
                                                        f"RTL {len(got)}"))
    return differences


def run_case(item):
    name, spec, build = item
    out = os.path.join(build, "cases", name)
    os.makedirs(out, exist_ok=True)
    started = time.time()
    counts = {}
    try:
        case = build_case(spec)
        model = model_run(case, counts)
        total_bits, streams, flags, resets, _, _, timer = model
        chipgen.write_lanes(os.path.join(out, "lanes.bin"), total_bits, chipgen.lane_list(streams))
        write_stimulus(os.path.join(out, "stimulus.txt"), case, total_bits, flags, resets, timer)
        with open(os.path.join(out, "case.json"), "w") as handle:
            json.dump(case, handle, indent=1)
        binary = os.path.join(build, "obj_" + case["config"], "Vcosim_top")
        result = subprocess.run([binary, out], capture_output=True, text=True, timeout=300)
        trace = read_trace(os.path.join(out, "trace.txt"))
        differences = compare(case, model, trace)
        if result.returncode and not differences:
            differences.append(("harness", f"exit status {result.returncode}: {result.stderr.strip()[:200]}"))
    except Exception as error:  # a crash is a failure, never a skip
        differences = [("crash", f"{type(error).__name__}: {error}")]
    return name, differences, time.time() - started, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--full", type=int, default=8)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--short-only", action="store_true", help="leave out cases in full-size slots")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.only:
        cases = [c for c in case_list(10000, 1000) if c[0] in args.only]
    else:
        cases = case_list(args.count, args.full)
    if args.short_only:
        cases = [c for c in cases if case_config(c[1]) == "short"]
    if args.list:
        for name, spec in cases:
            print(name, spec)
        return 0
    if not cases:
        print("no cases")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    kinds = {}
    coverage = {}
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, differences, seconds, counts in pool.map(run_case, [(n, s, args.build) for n, s in cases]):
            for rule, number in counts.items():
                coverage[rule] = coverage.get(rule, 0) + number
            if differences:
                failed += 1
                print(f"FAIL {name} ({seconds:.1f} s)")
                for kind, text in differences[:6]:
                    print(f"    {kind}: {text}")
                if len(differences) > 6:
                    print(f"    ... {len(differences) - 6} more")
                for kind in {kind for kind, _ in differences}:
                    kinds.setdefault(kind, [0, 0])[0] += 1
                for kind, _ in differences:
                    kinds[kind][1] += 1
            else:
                passed += 1
                print(f"pass {name} ({seconds:.1f} s)")
    print("rule paths taken by the model over all cases:")
    for rule in sorted(coverage):
        print(f"    {rule}: {coverage[rule]}")
    if kinds:
        print("differences by kind (cases, lanes or chips):")
        for kind in sorted(kinds):
            print(f"    {kind}: {kinds[kind][0]} cases, {kinds[kind][1]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
