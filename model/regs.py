"""Register protocol and the global registers."""

import struct
from dataclasses import dataclass, field

from .event import SWITCH_OPEN_STATUS
from .filter import hist_control_value
from .link import LinkModel
from .periph import Peripherals

MAGIC = 0x5243
VERSION = 1
MAX_OPS = 64
HEADER = struct.Struct("<HBBII")
OPERATION = struct.Struct("<HBBI")

EXECUTED, REPLAYED, STALE_SESSION, OUT_OF_SEQUENCE, MALFORMED = range(5)
OK, NO_REGISTER, IN_RESET, READ_ONLY = range(4)

# address: (name, access, reset value, implemented bits)
GLOBALS = {
    0x0000: ("ID", "RO", 0x0DA00101, 0xFFFFFFFF),
    0x0002: ("SCRATCH", "RW", 0, 0xFFFFFFFF),
    0x0003: ("SOFT_RESET", "WO", 0, 0x0000001F),
    0x0004: ("STATUS", "RO", 0, 0x0000003F),
    0x0005: ("RUN", "RW", 0, 0x00000001),
    0x0006: ("CHIP_ENABLE", "RW", 0x0000FFFF, 0x0000FFFF),
    0x0007: ("HWM_LINES", "RW", 1200, 0x000007FF),
    0x0008: ("HWM_DESC", "RW", 2, 0x0000007F),
    0x0010: ("DEV_MAC_HI", "RW", 0x000002DA, 0x0000FFFF),
    0x0011: ("DEV_MAC_LO", "RW", 0x0C000001, 0xFFFFFFFF),
    0x0012: ("DEV_IP", "RW", 0xC0A80A02, 0xFFFFFFFF),
    0x0013: ("DEV_PORTS", "RW", 0x13891388, 0xFFFFFFFF),
    0x0014: ("HOST_MAC_HI", "RW", 0x0000FFFF, 0x0000FFFF),
    0x0015: ("HOST_MAC_LO", "RW", 0xFFFFFFFF, 0xFFFFFFFF),
    0x0016: ("HOST_IP", "RW", 0xC0A80A01, 0xFFFFFFFF),
    0x0017: ("HOST_PORT", "RW", 0x00001388, 0x0000FFFF),
    0x0034: ("LINK_STATUS", "RO", 0x00000037, 0xFFFF003F),
    0x0050: ("ACTION_SLOT", "RW", 0, 0xFFFFFFFF),
    0x0051: ("ACTION", "WO", 0, 0x000FFFFF),
    0x0052: ("ACTION_STATUS", "RO", 0, 0x00FFFFFF),
}
SOFT_RESET_DOMAINS = ("core", "sensor", "sdram", "tx", "rx")
CHIP_ENABLE = 0x0006
COUNTER_CONTROL = 0x0030
ACTION_SLOT, ACTION, ACTION_STATUS = 0x0050, 0x0051, 0x0052

# Per-chip window, 16 registers a chip
CHIP_BASE = 0x0100
CHIP_REGISTERS = ("CHIP_STATE", "COUNTER_OFFSET", "CANDIDATE", "LAST_STATUS", "LAST_COUNTER", "LAST_SLOT",
                  "LANE_STATUS", "WINDOW_CENTRES", "BUFFER_USE", "ENABLE", "PIXEL_STATUS", "ACTION_DONE",
                  "PIXELS_REMOVED", "PIXELS_KEPT", "HIST_CONTROL", "HIST_FRAMES")
ENABLE_OFFSET = 9
SENSOR_OFFSETS = (6, 7, 8)
FILTER_OFFSETS = (10, 11, 12, 13, 15)
HIST_CONTROL_OFFSET = 14
FILTER_KINDS = ("mask", "bin", "action", "action_status")

# Mask lists and histograms, 256 and 512 words a chip
MASK_BASE = 0x1000
MASK_WORDS = 256
BIN_BASE = 0x2000
BIN_WORDS = 512

# Counter snapshot window, 32 entries a chip
COUNTER_BASE = 0x0200
COUNTER_ENTRIES = 512
ITEMS = 32
GLOBAL_ITEMS = 28

# Per-chip registers in clk_sensor, which answer status 2 while that domain
# is in reset
CHIP_SENSOR_OFFSETS = (6, 7, 8) + FILTER_OFFSETS


def reset_domain(address, opcode=0):
    """Domain whose reset makes the register answer status 2, or None. A mask window write is done in the
    block RAM's clk_core port, so only its reads go through clk_sensor."""
    if 0x0100 <= address <= 0x01FF and address & 0xF in CHIP_SENSOR_OFFSETS:
        return "sensor"
    if MASK_BASE <= address < BIN_BASE and not opcode:
        return "sensor"
    if BIN_BASE <= address < BIN_BASE + 16 * BIN_WORDS:
        return "sensor"
    return None


# Windows the model does not predict: status and data are compared under a zero mask.
UNPREDICTED = [(0x0000, 0x00FF), (0x0400, 0x04FF), (0x0800, 0x0FFF)]


@dataclass
class Predicted:
    address: int
    opcode: int
    status: int
    data: int
    status_mask: int = 0xFF
    data_mask: int = 0xFFFFFFFF
    # status 2 with data 0 instead: False never, True always, None either
    in_reset: object = False
    # A deferred read names what it shows, ("chip", chip, offset), ("counter", entry) or
    # ("counter_control",), and gets its prediction once the run is known.
    deferred: tuple = None
    allowed: tuple = None
    low: int = None
    high: int = None
    # ((low 15:0, low 31:16), (high 15:0, high 31:16)) for registers of two counts
    fields: tuple = None
    check: str = "register reply"
    label: str = ""

    def accepts(self, status, data):
        if self.in_reset is not False and status == IN_RESET and data == 0:
            return True
        if self.in_reset is True:
            return False
        if (status ^ self.status) & self.status_mask:
            return False
        value = data & self.data_mask
        if self.fields is not None:
            (low0, low1), (high0, high1) = self.fields
            return low0 <= value & 0xFFFF <= high0 and low1 <= value >> 16 <= high1
        if self.low is not None:
            return self.low <= value <= self.high
        if self.allowed is not None:
            return value in {item & self.data_mask for item in self.allowed}
        return value == self.data & self.data_mask

    def expected_text(self):
        if self.fields is not None:
            (low0, low1), (high0, high1) = self.fields
            return f"status {self.status}, 15:0 {low0} to {high0}, 31:16 {low1} to {high1}"
        if self.low is not None:
            return f"status {self.status}, {self.low} to {self.high}"
        values = self.allowed if self.allowed is not None else (self.data,)
        text = " or ".join(f"{value & self.data_mask:#x}" for value in values)
        if self.data_mask != 0xFFFFFFFF:
            text += f" under mask {self.data_mask:#010x}"
        return f"status {self.status}, {text}"


@dataclass
class Reply:
    result: int
    session: int
    sequence: int
    operations: list = field(default_factory=list)
    record: tuple = None

    def payload(self):
        out = HEADER.pack(MAGIC, VERSION, self.result, self.session, self.sequence)
        for op in self.operations:
            out += OPERATION.pack(op.address, op.opcode, op.status, op.data)
        if self.record is not None:
            out += struct.pack("<II", *self.record)
        return out

    def mask(self):
        """Byte mask of the payload: 0xFF where the reply is predicted exactly."""
        out = b"\xff" * HEADER.size
        for op in self.operations:
            # ops with their own check are compared one by one by the checker
            status_mask, data_mask = (0, 0) if op.check != "register reply" else (op.status_mask, op.data_mask)
            out += b"\xff\xff\xff" + bytes([status_mask]) + struct.pack("<I", data_mask)
        if self.record is not None:
            out += b"\xff" * 8
        return out


def request_payload(session, sequence, operations, open_session=False):
    out = HEADER.pack(MAGIC, VERSION, 1 if open_session else 0, session & 0xFFFFFFFF, sequence & 0xFFFFFFFF)
    for address, opcode, data in operations:
        out += OPERATION.pack(address, opcode, 0, data & 0xFFFFFFFF)
    return out


def parse_request(payload):
    """(flags, session, sequence, operations) or None when malformed."""
    if len(payload) < HEADER.size or (len(payload) - HEADER.size) % OPERATION.size:
        return None
    magic, version, flags, session, sequence = HEADER.unpack_from(payload)
    count = (len(payload) - HEADER.size) // OPERATION.size
    if magic != MAGIC or version != VERSION or count > MAX_OPS:
        return None
    operations = []
    for index in range(count):
        address, opcode, status, data = OPERATION.unpack_from(payload, HEADER.size + index * OPERATION.size)
        if opcode > 1 or status != 0:
            return None
        operations.append((address, opcode, data))
    return flags, session, sequence, operations


class RegisterFile:
    def __init__(self):
        self.values = {address: entry[2] for address, entry in GLOBALS.items()}
        self.hist_control = [0] * 16
        self.peripherals = Peripherals()
        self.link = LinkModel()
        self.now_ns = None

    def access(self, address, opcode, data, effects):
        reply = self.peripherals.access(address, opcode, data, self.now_ns)
        if reply is not None:
            return Predicted(address, opcode, *reply)
        if CHIP_BASE <= address < CHIP_BASE + 16 * 16:
            return self.chip_access(address, opcode, data, effects)
        if MASK_BASE <= address < BIN_BASE:
            chip, word = divmod(address - MASK_BASE, MASK_WORDS)
            return Predicted(address, opcode, OK, 0, deferred=("mask", chip, word, data))
        if BIN_BASE <= address < BIN_BASE + 16 * BIN_WORDS:
            chip, number = divmod(address - BIN_BASE, BIN_WORDS)
            return Predicted(address, opcode, READ_ONLY if opcode else OK, 0, deferred=("bin", chip, number))
        if address == ACTION:
            if opcode:
                value = data & GLOBALS[ACTION][3]
                return Predicted(address, opcode, OK, 0,
                                 deferred=("action", value, self.values[ACTION_SLOT], tuple(self.hist_control)))
            return Predicted(address, opcode, OK, 0)
        if address == ACTION_STATUS:
            return Predicted(address, opcode, READ_ONLY if opcode else OK, 0, deferred=("action_status",))
        if COUNTER_BASE <= address < COUNTER_BASE + COUNTER_ENTRIES:
            return Predicted(address, opcode, READ_ONLY if opcode else OK, 0,
                             deferred=("counter", address - COUNTER_BASE))
        if address == COUNTER_CONTROL:
            if opcode and data & 1:
                effects.append(("snapshot",))
            return Predicted(address, opcode, OK, 0, deferred=("counter_control",))
        entry = GLOBALS.get(address)
        if entry is None:
            if any(low <= address <= high for low, high in UNPREDICTED):
                return Predicted(address, opcode, 0, 0, 0, 0)
            return Predicted(address, opcode, NO_REGISTER, 0, 0xFF, 0)
        name, access, _, bits = entry
        value = self.values[address]
        if name == "STATUS":
            return Predicted(address, opcode, READ_ONLY if opcode else OK, 0, 0xFF, 0)
        if name == "LINK_STATUS":
            values = self.link.values(self.now_ns)
            return Predicted(address, opcode, READ_ONLY if opcode else OK, values[0],
                             allowed=tuple(values) if len(values) > 1 else None)
        if opcode == 0:
            return Predicted(address, opcode, OK, 0 if access == "WO" else value)
        if access == "RO":
            return Predicted(address, opcode, READ_ONLY, value)
        if access == "WO":
            for bit, domain in enumerate(SOFT_RESET_DOMAINS):
                if data >> bit & 1:
                    effects.append(("reset", domain))
            if data & 1 and self.now_ns is not None:
                self.peripherals.core_reset(self.now_ns)
            return Predicted(address, opcode, OK, 0)
        self.values[address] = data & bits
        effects.append(("write", address, data & bits))
        return Predicted(address, opcode, OK, data & bits)

    def chip_access(self, address, opcode, data, effects):
        chip, offset = (address - CHIP_BASE) >> 4, address & 15
        if offset == HIST_CONTROL_OFFSET:
            if opcode:
                self.hist_control[chip] = hist_control_value(data)
            return Predicted(address, opcode, OK, self.hist_control[chip])
        if offset == ENABLE_OFFSET:
            # one storage with CHIP_ENABLE bit c
            if opcode:
                value = self.values[CHIP_ENABLE] & ~(1 << chip) | (data & 1) << chip
                self.values[CHIP_ENABLE] = value
                effects.append(("write", CHIP_ENABLE, value))
            return Predicted(address, opcode, OK, self.values[CHIP_ENABLE] >> chip & 1)
        return Predicted(address, opcode, READ_ONLY if opcode else OK, 0, deferred=("chip", chip, offset))


class Protocol:
    """Session, sequence and replay rules of the control port."""

    def __init__(self):
        self.registers = RegisterFile()
        self.open_session = None
        self.last_sequence = 0
        self.last_key = None
        self.stored = None

    def rejected(self, result, session, sequence):
        """A rejection names the request and carries the open session and the
        last executed sequence in a record after the header."""
        return Reply(result, session, sequence, record=(self.open_session or 0, self.last_sequence))

    def handle(self, payload, source_ip, source_port):
        """Reply and register effects of one request."""
        request = parse_request(payload)
        if request is None:
            if len(payload) < HEADER.size:
                return self.rejected(MALFORMED, 0, 0), []
            _, _, _, session, sequence = HEADER.unpack_from(payload)
            return self.rejected(MALFORMED, session, sequence), []
        flags, session, sequence, operations = request
        key = (source_ip, source_port, session, sequence)
        if self.stored is not None and key == self.last_key:
            stored = self.stored
            return Reply(REPLAYED, stored.session, stored.sequence, stored.operations), []

        opens = flags & 1 and (self.open_session is None or 0 < (session - self.open_session) % (1 << 32) < 1 << 31)
        if opens:
            self.open_session = session
        elif session != self.open_session or sequence != (self.last_sequence + 1) & 0xFFFFFFFF:
            return self.rejected(STALE_SESSION if session != self.open_session else OUT_OF_SEQUENCE,
                                 session, sequence), []

        effects = []
        results = [self.registers.access(address, opcode, data, effects) for address, opcode, data in operations]
        self.last_sequence = sequence
        self.last_key = key
        self.stored = Reply(EXECUTED, session, sequence, results)
        return self.stored, effects


# Predictions of the per-chip registers and the counter snapshot

CYCLE_NS = 12.5
OP_NS = 400
EARLY_NS = 1000
LATE_NS = 3000
SENSOR_MARGIN_NS = 1000
CENTRE_SLACK = 8
MAX_DESCRIPTORS = 0xFF
MAX_LINES = 0x7FF


RX_EXTRA_CYCLES = 4


def commit_cycle(descriptor, timer):
    """Cycle at which the RTL's decoder hands the descriptor over. One of the current slot waits in the
    output stage until the slot's last cycle, where its clock flags are known, or until a RUN clear, and
    the RTL's lanes are 4 cycles later than the model's."""
    last = timer.slot_last(descriptor.slot)
    if last is None:
        last = timer.stop_of(descriptor.slot) or 0
    return max(descriptor.time + RX_EXTRA_CYCLES, last)


@dataclass
class ChipView:
    """What the clk_core registers of one chip show after a classified event."""
    state: int = 0
    candidate_valid: bool = False
    reason: int = 0
    flags: int = 0
    offset: int = 0
    candidate: int = 0
    status: int = 0
    counter: int = 0
    slot: int = 0
    # register offset -> bits that a clock switch leaves open
    open: dict = field(default_factory=dict)

    def register(self, offset):
        if offset == 0:
            return self.state | self.candidate_valid << 2 | self.reason << 4 | self.flags << 8
        # the offset reads 0 unless the chip is aligned, the candidate 0 unless it is valid
        offset_value = self.offset if self.state == 1 else 0
        candidate_value = self.candidate if self.candidate_valid else 0
        return (None, offset_value, candidate_value, self.status, self.counter, self.slot)[offset]


@dataclass
class Record:
    """One classified event of the model."""
    slot: int
    ns: float
    reasons: list
    heads: list
    views: list
    words: int
    uncertain: bool = False
    emitted: bool = True
    # per chip: the descriptor leaves open what a switch slot's descriptors leave open
    switch: list = field(default_factory=lambda: [False] * 16)
    after_switch: bool = False


@dataclass
class RunView:
    """The model's run as the register predictions need it: classified events in order, decoder traces,
    lane outputs and descriptors per chip, all times in ns from the start pulse."""
    records: list
    traces: list
    lane_outputs: list
    descriptors: list
    resets: list
    lane_delays_ns: list
    slot_ns: float
    max_len: int
    slot_cycles: int = 0
    stop_ns: float = None
    allow_drops: bool = False
    master_losses: int = 0
    master_reversals: int = 0
    uncertain_slots: set = field(default_factory=set)
    cleared_before: int = None
    first_counted: int = 0
    core_slots: tuple = None
    tx_reset: bool = False
    timer: object = None
    bounds: tuple = None
    filter: object = None

    def resolve(self, op, window, index):
        """Fill in the prediction of a deferred op taking effect in window (ns, None before the run)."""
        kind = op.deferred[0]
        if window is not None:
            window = (window[0], window[1] + index * OP_NS)
        if kind in FILTER_KINDS or kind == "chip" and op.deferred[2] in FILTER_OFFSETS:
            self.filter.resolve(op, window)
        elif kind == "chip":
            self.resolve_chip(op, window)
        elif window is None:
            # no snapshot before the run: the window holds zeros, and the copy is idle
            op.check = "counter snapshot" if kind == "counter" else "counter control"
            op.label = counter_name(op.deferred[1]) if kind == "counter" else "COUNTER_CONTROL"
            op.data = 0
        elif self.stop_ns is None or window[0] < self.stop_ns:
            # counters and the snapshot status are predicted only once RUN is cleared at the end
            op.status_mask = op.data_mask = 0
        elif kind == "counter":
            if self.bounds is None:
                self.bounds = counter_bounds(self)
            entry = op.deferred[1]
            op.check = "counter snapshot"
            op.label = counter_name(entry)
            op.low, op.high = self.bounds[0][entry], self.bounds[1][entry]
            op.data = op.low
        else:
            # busy may still be high in the reply to the snapshot write
            op.check = "counter control"
            op.label = "COUNTER_CONTROL"
            op.data = 0
            op.data_mask = 0xFFFFFFFD if op.opcode else 0xFFFFFFFF

    def reset_near(self, window, domains):
        if window is None:
            return False
        for reset in self.resets:
            if reset["domain"] in domains and reset["at_ns"] - EARLY_NS <= window[1]:
                if reset["domain"] == "core" or reset["at_ns"] + reset["cycles"] * CYCLE_NS + LATE_NS >= window[0]:
                    return True
        return False

    def resolve_chip(self, op, window):
        _, chip, offset = op.deferred
        op.check = "chip register"
        op.label = f"chip {chip} {CHIP_REGISTERS[offset]}"
        sensor = offset in SENSOR_OFFSETS
        # reads around a reset are left to the reset-access rules
        if self.reset_near(window, ("core", "sensor") if sensor else ("core",)):
            op.status_mask = op.data_mask = 0
            op.check = "register reply"
            return
        if sensor:
            self.resolve_sensor(op, chip, offset, window)
            return
        views = self.views_in(window)
        values = sorted({view[chip].register(offset) if view else 0 for view in views})
        op.data = values[0]
        if len(values) > 1:
            op.allowed = tuple(values)
        for view in views:
            if view:
                op.data_mask &= ~view[chip].open.get(offset, 0)

    def views_in(self, window):
        """Register views of every event that may be the last classified one in the window."""
        if window is None:
            return [None]
        before = [None]
        candidates = []
        for record in self.records:
            if record.ns + LATE_NS < window[0]:
                before = [record.views]
            elif record.ns - EARLY_NS <= window[1]:
                candidates.append(record.views)
        return before + candidates

    def resolve_sensor(self, op, chip, offset, window):
        if window is None:
            cycles = (0, 0)
        else:
            margin = SENSOR_MARGIN_NS
            cycles = (int((window[0] - margin) / CYCLE_NS), int((window[1] + margin) / CYCLE_NS) + 1)
        trace = trace_between(self.traces[chip], cycles)
        if offset == 6:
            # The phases follow the harness's analog lane delays. Before the run the lanes are idle, so
            # no phase has left its reset value.
            mask = 0x103 if window is not None else 0xFFFFFFFF
            locked = [levels_between(self.lane_outputs[2 * chip + side], cycles) for side in (0, 1)]
            tracking = {entry[1] == "tracking" for entry in trace}
            values = sorted({a | b << 1 | t << 8 for a in locked[0] for b in locked[1] for t in tracking})
            op.data_mask = mask
            op.data = values[0]
            if len(values) > 1:
                op.allowed = tuple(values)
        elif offset == 7:
            self.resolve_centres(op, chip, trace, window)
        else:
            low, high = self.buffer_use(chip, window)
            # lines and descriptors, one range each
            op.data = low[0] | low[1] << 16
            op.fields = (low, high)

    def resolve_centres(self, op, chip, trace, window):
        # the centres read 0 while the decoder does not track
        states = {entry[1] for entry in trace}
        if "tracking" not in states:
            op.data = 0
            return
        if states != {"tracking"}:
            op.data_mask = 0
            return
        centres = [[entry[2][side] for entry in trace] for side in (0, 1)]
        delay = [self.lane_delays_ns[2 * chip + side](window[1] if window else 0) for side in (0, 1)]
        ranges = []
        for side in (0, 1):
            base = int(delay[side] // CYCLE_NS)
            ranges.append((min(centres[side]) + base, max(centres[side]) + base + CENTRE_SLACK))
        op.data = ranges[0][0] | ranges[1][0] << 16
        op.fields = ((ranges[0][0], ranges[1][0]), (ranges[0][1], ranges[1][1]))

    def buffer_use(self, chip, window):
        """(lines, descriptors) low and high bounds of one reorder buffer."""
        if window is None:
            return (0, 0), (0, 0)
        release = {}
        for record in self.records:
            release[record.slot] = (record.ns - EARLY_NS, record.ns + LATE_NS + record.words * CYCLE_NS)
        low_lines = low_count = high_lines = high_count = 0
        for descriptor in self.descriptors[chip]:
            commit = commit_cycle(descriptor, self.timer) * CYCLE_NS
            if self.stop_ns is not None and commit > self.stop_ns:
                break
            lines = (len(descriptor.data) + 3) // 4
            if descriptor.kind != 0:
                lines = 0
            early, late = release.get(descriptor.slot, (float("inf"), float("inf")))
            surely = commit + EARLY_NS < window[0] and early > window[1]
            maybe = commit - self.slot_ns <= window[1] and late >= window[0]
            if surely:
                low_lines += lines
                low_count += 1
            if maybe:
                high_lines += lines if descriptor.kind == 0 else (2 * self.max_len + 3) // 4
                high_count += 1
        # a frame still arriving holds lines before its commit
        high_lines += (2 * self.max_len + 3) // 4 if self.stop_ns is None or window[0] < self.stop_ns else 0
        return (low_lines, low_count), (min(high_lines, MAX_LINES), min(high_count, MAX_DESCRIPTORS))


def trace_between(trace, cycles):
    """Trace entries (cycle, state, centres) in force at any time within cycles."""
    out = []
    for number, entry in enumerate(trace):
        following = trace[number + 1][0] if number + 1 < len(trace) else float("inf")
        if following > cycles[0] and entry[0] <= cycles[1]:
            out.append(entry)
    return out


def levels_between(output, cycles):
    levels = {output.locked_at(cycles[0])}
    for change, value in output.locked:
        if cycles[0] < change <= cycles[1]:
            levels.add(value)
    return levels


def counter_name(entry):
    chip, item = divmod(entry, ITEMS)
    if item >= GLOBAL_ITEMS and chip < 4:
        return f"global {4 * chip + item - GLOBAL_ITEMS}"
    return f"chip {chip} item {item}"


def placeholder_item(reason):
    return 20 + reason


def descriptor_items(descriptor):
    """Items 0 to 20 that one classified descriptor counts."""
    kind = descriptor.kind
    items = [0 if kind == 0 else 1 if kind == 1 else 2]
    if kind == 0:
        items += [3 + bit for bit in range(16) if descriptor.status >> bit & 1]
    if descriptor.relocked:
        items.append(19)
    if descriptor.lock_lost:
        items.append(20)
    return items


def open_items(descriptor, switch, after_switch):
    """Items that the open fields of a switch slot, or of the slot after it, may add or leave out. A switch
    slot's Frame may end as Truncated, which counts none of its status bits."""
    items = set()
    if switch and descriptor.kind == 0:
        status = SWITCH_OPEN_STATUS | descriptor.status
        items |= {0, 1} | {3 + bit for bit in range(16) if status >> bit & 1}
    if switch or after_switch:
        items |= {19, 20}
    return items


def global_entry(number):
    return ITEMS * (number // 4) + GLOBAL_ITEMS + number % 4


def counter_bounds(view):
    """Low and high bound of every snapshot entry at the end of the run, before the capture is known.
    Entries that follow from the capture (datagrams sent, and events emitted and dropped when drops are
    allowed) are tightened by the checker."""
    low = [0] * COUNTER_ENTRIES
    high = [0] * COUNTER_ENTRIES
    counted = [record for record in view.records if record.slot >= view.first_counted]
    last_slot = max((record.slot for record in counted), default=-1)
    words = 0
    for record in counted:
        if record.slot in view.uncertain_slots:
            continue
        emitted = None if view.allow_drops else record.emitted
        for chip in range(16):
            items = descriptor_items(record.heads[chip])
            loose = open_items(record.heads[chip], record.switch[chip], record.after_switch)
            for item in set(items) | loose:
                low[ITEMS * chip + item] += item in items and item not in loose
                high[ITEMS * chip + item] += 1
            reason = record.reasons[chip]
            if reason:
                entry = ITEMS * chip + placeholder_item(reason)
                high[entry] += 1
                low[entry] += emitted is True
        for number, taken in ((0, emitted), (1, None if emitted is None else not emitted)):
            high[global_entry(number)] += taken is not False
            low[global_entry(number)] += taken is True
        words += record.words

    # A slot the model cannot settle may count once in any entry of items 0 to 27.
    unsure = [slot for slot in view.uncertain_slots if view.first_counted <= slot <= last_slot]
    for _ in unsure:
        for chip in range(16):
            for item in range(GLOBAL_ITEMS):
                high[ITEMS * chip + item] += 1
        for number in (0, 1):
            high[global_entry(number)] += 1
        words += 2 + 32 + 16 * ((2 * view.max_len + 3) // 4)

    # every select change counts: the power-up return, a loss and its return, and a reversal of that return
    switches = 2 * view.master_losses + view.master_reversals + (view.cleared_before is None)
    low[global_entry(3)] = high[global_entry(3)] = switches
    emitted_surely = low[global_entry(0)] > 0
    low[global_entry(4)] = 1 if emitted_surely else 0
    high[global_entry(4)] = words
    return low, high


def datagram_bounds(view, fragments):
    """Datagrams sent, from the sequence numbers of the captured data frames (sequence, event slot). Frames
    lost in a pause still used their numbers. After a clk_core reset only the frames that left after the
    counters were cleared count, which is sure for events after the reset's window and never for events
    before it."""
    if not fragments:
        return 0, 0
    sent = max(sequence for sequence, _ in fragments) + 1
    # a frame cut by a clk_tx reset may or may not count as sent
    slack = 1 if view.tx_reset else 0
    low, high = sent - slack, sent
    if view.core_slots is not None:
        first, last = view.core_slots
        before = [sequence for sequence, slot in fragments if slot < first]
        after = [sequence for sequence, slot in fragments if slot > last]
        high = sent - (max(before) + 1 if before else 0)
        low = (sent - min(after) if after else 0) - slack
    return max(low, 0), high


def tighten_counters(result, data, events):
    """Bounds of the entries that follow from the capture: datagrams sent, and events emitted and dropped
    when drops are allowed."""
    from .event import from_bytes
    from .net import parse_fragment

    view = result.view
    ops = {op.deferred[1]: op for request in result.requests if request.final
           for op in request.reply.operations if op.check == "counter snapshot"}
    if view is None or not ops:
        return
    fragments = []
    for _, _, fields in data:
        try:
            fragment = parse_fragment(fields["payload"])
        except ValueError:
            continue
        fragments.append((fragment["sequence"], fragment["slot"]))
    datagrams = ops.get(global_entry(2))
    if datagrams is not None:
        datagrams.low, datagrams.high = datagram_bounds(view, fragments)
        datagrams.data = datagrams.low

    emitted, dropped = ops.get(global_entry(0)), ops.get(global_entry(1))
    if view.allow_drops and emitted is not None and dropped is not None:
        seen = sorted((slot, blob) for slot, blob, _ in events if slot >= view.first_counted)
        drops = sum(from_bytes(blob[:16])[1] >> 32 for _, blob in seen[1:])
        emitted.low = max(emitted.low, len(seen))
        dropped.low = max(dropped.low, drops)
        dropped.high = min(dropped.high, emitted.high - len(seen))


def counter_totals(values):
    """(ok, message) for the sums every snapshot meets: each chip counts one kind per classified event, and
    placeholders only in emitted ones."""
    entries = {address - COUNTER_BASE: data for address, data in values.items()
               if COUNTER_BASE <= address < COUNTER_BASE + COUNTER_ENTRIES}
    if len(entries) < COUNTER_ENTRIES:
        return [(False, f"{len(entries)} of {COUNTER_ENTRIES} snapshot entries read with status 0")]
    emitted = entries[global_entry(0)]
    classified = emitted + entries[global_entry(1)]
    out = []
    for chip in range(16):
        kinds = sum(entries[ITEMS * chip + item] for item in (0, 1, 2))
        out.append((kinds == classified, f"chip {chip}: frames, truncated and missing add up to {kinds}, "
                                         f"events emitted and dropped to {classified}"))
        placeholders = sum(entries[ITEMS * chip + item] for item in range(21, GLOBAL_ITEMS))
        out.append((placeholders <= emitted, f"chip {chip}: {placeholders} placeholders in {emitted} emitted events"))
    return out
