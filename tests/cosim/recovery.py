"""Recovery of the model on the co-simulation's random fault cases.

A faulted chip must give data again within four slots of the fault clearing,
and no other chip may lose a frame from the slot before the fault on.
"""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cosim  # noqa: E402
from model.config import CONFIGS  # noqa: E402
from model.run import simulate  # noqa: E402

CLOCK_SWITCH = 7


def fault_slots(case, fault, slot_cycles):
    """Slot of the fault and slot in which it clears (the chip's first header after it)."""
    kind = fault["type"]
    if kind in ("counter_jump", "counter_flip", "truncate"):
        return fault["frame"], fault["frame"]
    if kind == "restart":
        return fault["bit"] // slot_cycles, fault["bit"] // slot_cycles
    chip = fault["lane"] // 2 if kind == "lane_dead" else fault["chip"]
    latency = case["chips"][chip]["latency"]
    return fault["from_bit"] // slot_cycles, -(-(fault["to_bit"] - latency) // slot_cycles)


def check(seed):
    # A draw whose frame flags at a clock switch the whole-run model cannot tell is drawn again.
    results = []
    case = cosim.generated_case(seed, accept=lambda drawn: results.append(simulate(drawn)))
    slot_cycles = CONFIGS[case["config"]].slot_cycles
    result = results[-1]
    fault = case["faults"][0]
    if fault["type"] == "master_loss":
        chip, first, clear = None, 2, None
    else:
        chip = fault["lane"] // 2 if fault["type"] == "lane_dead" else fault["chip"]
        start, clear = fault_slots(case, fault, slot_cycles)
        first = max(start - 1, 2)
    problems = []
    for slot, reasons in sorted(result.reasons.items()):
        for other, reason in enumerate(reasons):
            if other == chip:
                if slot >= clear + 4 and reason != 0:
                    problems.append(f"chip {chip} ({fault['type']}, clears in slot {clear}): slot {slot} reason "
                                    f"{reason}")
            elif slot >= first and reason not in (0, CLOCK_SWITCH):
                problems.append(f"chip {other}: slot {slot} reason {reason}")
    return seed, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    passed = failed = 0
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for seed, problems in pool.map(check, range(1, args.count + 1)):
            if problems:
                failed += 1
                print(f"FAIL seed{seed}: " + "; ".join(problems[:3]))
            else:
                passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
