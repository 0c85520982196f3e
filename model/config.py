"""Model parameters and case files."""

import json
from dataclasses import dataclass

HEADER = 0x5555
TRAILER = 0x8001
FILLER = 0x0000
ROWS = 576
COLUMNS = 1152
MAX_STATES = 9
GOOD_STATUS = 0xC0000000

CHIPS = 16
LANES = 32

# Receive timing, in clk_sensor cycles
RX_LATENCY = 48
WINDOW = 8
SKEW_WORDS = 8
CYCLE_NS = 12.5

# Edge margins a case must keep, in cycles
EDGE_MARGIN = 64
CLOCK_SWITCH_NS = 2000
CLOCK_MARGIN_NS = 1000
REGISTER_LATENCY_NS = 2000
REGISTER_MARGIN_NS = 3000
CLASSIFY_LATENCY = 32
LANE_SHIFT_PS = 400_000

DEFAULT_START_NS = 200_000
CASE_CLIENT = {"mac": "02:00:00:00:00:10", "ip": "192.168.10.1", "port": 6000}


@dataclass(frozen=True)
class SlotConfig:
    name: str
    slot_cycles: int
    max_len: int

    @property
    def slot_words(self):
        return self.slot_cycles // 16

    @property
    def slot_ns(self):
        return self.slot_cycles * CYCLE_NS


FULL = SlotConfig("full", 9216, 570)
SHORT = SlotConfig("short", 1024, 58)
CONFIGS = {"full": FULL, "short": SHORT}


class CaseError(ValueError):
    pass


CHIP_DEFAULTS = {"gap": "zero", "occupancy": 0.3, "length": "drawn", "counter_start": 0}
LANE_DEFAULTS = {"delay_ps": 0.0, "drift_ps_per_ms": 0.0}
CLOCK_DEFAULTS = {"master_ppm": 0.0, "lo_ppm": 0.0, "phy_ppm": 0.0}
GAPS = ("zero", "one", "toggle", "toggle_b")
PLL_OUTPUTS = ("free_running", "held_low", "held_high")
RESET_DOMAINS = ("core", "sensor", "sdram", "tx", "rx")

FAULT_FIELDS = {
    "counter_jump": ("chip", "frame", "delta"),
    "counter_flip": ("chip", "frame", "bit"),
    "truncate": ("chip", "frame", "words"),
    "lane_dead": ("lane", "from_bit", "to_bit", "level"),
    "chip_stuck": ("chip", "from_bit", "to_bit", "level"),
    "restart": ("chip", "bit", "counter"),
    "master_loss": ("from_ns", "to_ns", "lock_ns"),
}


def default_latency(chip):
    return 40 + 11 * chip


def _require(condition, message):
    if not condition:
        raise CaseError(message)


def normalize_case(raw):
    """Fill every default of a case and check its fields."""
    _require(isinstance(raw, dict), "case must be a JSON object")
    _require("config" in raw and "slots" in raw, "case needs config and slots")
    _require(raw["config"] in CONFIGS, "config must be short or full")
    case = dict(raw)
    config = CONFIGS[case["config"]]
    _require(isinstance(case["slots"], int) and case["slots"] >= 1, "slots must be a positive integer")
    case.setdefault("seed", 1)

    chips = case.get("chips")
    if chips is None:
        chips = [{} for _ in range(CHIPS)]
    _require(isinstance(chips, list) and len(chips) == CHIPS, "chips must list 16 objects")
    filled = []
    for index, chip in enumerate(chips):
        entry = dict(CHIP_DEFAULTS)
        entry["latency"] = default_latency(index)
        entry.update(chip)
        _require(entry["gap"] in GAPS, f"chip {index}: unknown gap {entry['gap']!r}")
        _require(0 <= entry["occupancy"] <= 1, f"chip {index}: occupancy out of range")
        _require(entry["length"] in ("drawn", "full", "filled"),
                 f"chip {index}: length must be drawn, full or filled")
        steps = entry.setdefault("occupancy_steps", [])
        _require(all(len(step) == 2 and 0 <= step[1] <= 1 for step in steps)
                 and [step[0] for step in steps] == sorted(step[0] for step in steps),
                 f"chip {index}: occupancy_steps must be [frame, occupancy] pairs in frame order")
        _require(0 <= entry["latency"] < config.slot_cycles // 4, f"chip {index}: latency must be under a quarter slot")
        _require(abs(entry.get("skew_bits", 0)) <= 16 * SKEW_WORDS,
                 f"chip {index}: skew_bits must lie within the lane skew limit of {SKEW_WORDS} words")
        _require(1 <= entry.get("max_length", config.max_len) <= config.max_len,
                 f"chip {index}: max_length must lie between 1 and {config.max_len}")
        _require(all(len(pixel) == 2 and 0 <= pixel[0] < ROWS and 0 <= pixel[1] < COLUMNS
                     for pixel in entry.get("noisy", [])), f"chip {index}: noisy pixels are [row, column] pairs")
        entry["counter_start"] &= 0xFFFFFFFF
        filled.append(entry)
    case["chips"] = filled

    lanes = case.get("lanes")
    if lanes is None:
        lanes = [{} for _ in range(LANES)]
    _require(isinstance(lanes, list) and len(lanes) == LANES, "lanes must list 32 objects")
    case["lanes"] = [dict(LANE_DEFAULTS, **lane) for lane in lanes]
    run_ms = (case["slots"] + 2) * config.slot_ns / 1e6
    for index, lane in enumerate(case["lanes"]):
        shift = abs(lane["delay_ps"]) + abs(lane["drift_ps_per_ms"]) * run_ms
        _require(shift <= LANE_SHIFT_PS, f"lane {index}: delay and drift reach {shift:.0f} ps, "
                                         f"above {LANE_SHIFT_PS} ps")

    case["clocks"] = dict(CLOCK_DEFAULTS, **case.get("clocks", {}))

    faults = case.get("faults", [])
    for fault in faults:
        kind = fault.get("type")
        _require(kind in FAULT_FIELDS, f"unknown fault type {kind!r}")
        for field in FAULT_FIELDS[kind]:
            _require(field in fault, f"fault {kind} needs {field}")
        if kind == "master_loss":
            _require(fault.get("pll_output", "free_running") in PLL_OUTPUTS,
                     f"master_loss pll_output must be one of {PLL_OUTPUTS}")
            _require(fault.get("reverse_ns", 0) >= 0, "master_loss reverse_ns must not be negative")
    case["faults"] = faults

    for reset in case.setdefault("resets", []):
        _require(reset.get("domain") in RESET_DOMAINS, f"unknown reset domain {reset.get('domain')!r}")
        _require(reset.get("at_ns", -1) >= 0 and reset.get("cycles", 0) >= 1, "reset needs at_ns >= 0 and cycles >= 1")

    for entry in case.setdefault("registers", []):
        if "expect_data" in entry:
            count = len(entry.get("ops", []))
            _require("session" in entry and "sequence" in entry and "payload_hex" not in entry,
                     "expect_data needs a request given by session, sequence and ops")
            _require(all(len(pair) == 2 and 0 <= pair[0] < count and 0 <= pair[1] <= 0xFFFFFFFF
                         for pair in entry["expect_data"]),
                     "expect_data must list [operation index, value] pairs of the request's own operations")
    case.setdefault("arp", [])
    pauses = case.setdefault("uplink_pause_ns", [])
    _require(all(len(pause) == 2 and 0 <= pause[0] < pause[1] for pause in pauses)
             and all(a[1] < b[0] for a, b in zip(pauses, pauses[1:])),
             "uplink_pause_ns must list [from, to] intervals in time order")
    _require(case.setdefault("pause_rxc", "running") in ("running", "stopped"),
             "pause_rxc must be running or stopped")
    case.setdefault("allow_drops", False)
    case.setdefault("expect", {})
    case.setdefault("start_ns", DEFAULT_START_NS)
    return case


def load_case(path):
    with open(path) as handle:
        try:
            raw = json.load(handle)
        except json.JSONDecodeError as error:
            raise CaseError(f"{path}: {error}") from None
    return normalize_case(raw)
