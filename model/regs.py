"""Register protocol and the global registers."""

import struct
from dataclasses import dataclass, field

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
    0x0000: ("ID", "RO", 0x0DA00100, 0xFFFFFFFF),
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
}
SOFT_RESET_DOMAINS = ("core", "sensor", "sdram", "tx", "rx")

# Per-chip registers in clk_sensor, which answer status 2 while that domain
# is in reset
CHIP_SENSOR_OFFSETS = (6, 7, 8)


def reset_domain(address):
    """Domain whose reset makes the register answer status 2, or None."""
    if 0x0100 <= address <= 0x01FF and address & 0xF in CHIP_SENSOR_OFFSETS:
        return "sensor"
    return None


# Windows the model does not predict: status and data are compared under a zero mask.
UNPREDICTED = [(0x0000, 0x00FF), (0x0100, 0x01FF), (0x0200, 0x03FF), (0x0400, 0x04FF), (0x0800, 0x0FFF),
               (0x1000, 0x3FFF)]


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
            out += b"\xff\xff\xff" + bytes([op.status_mask]) + struct.pack("<I", op.data_mask)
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
        self.peripherals = Peripherals()
        self.now_ns = None

    def access(self, address, opcode, data, effects):
        reply = self.peripherals.access(address, opcode, data, self.now_ns)
        if reply is not None:
            return Predicted(address, opcode, *reply)
        entry = GLOBALS.get(address)
        if entry is None:
            if any(low <= address <= high for low, high in UNPREDICTED):
                return Predicted(address, opcode, 0, 0, 0, 0)
            return Predicted(address, opcode, NO_REGISTER, 0, 0xFF, 0)
        name, access, _, bits = entry
        value = self.values[address]
        if name == "STATUS":
            return Predicted(address, opcode, READ_ONLY if opcode else OK, 0, 0xFF, 0)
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
