import pathlib
import re
from dataclasses import dataclass, field

PACKAGE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "common" / "etc_pkg.sv"


def package_subarrays(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+SUBARRAYS\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise RuntimeError(f"no SUBARRAYS in {path}")
    return int(match.group(1))


# SIZES
# The sizing parameter S is taken from the package, and the address fields follow from it.
SUBARRAYS = package_subarrays()
SUBARRAY_BITS = (SUBARRAYS - 1).bit_length()
CHANNELS = 4
ROW_BITS = 12
COLUMN_BITS = 3
ADDRESS_BITS = ROW_BITS + COLUMN_BITS + SUBARRAY_BITS
GROUP_BITS = 7 if SUBARRAYS <= 32 else 6
ROW_GROUPS = 1 << GROUP_BITS
QUARTER_BITS = 128
HALF_BITS = 64
CHECK_BITS = 8
CODE_BITS = 144

# REFRESH
# Two refreshes lie at most D + TRC + S - 1 apart, so D is limited for TRC up to 31 and taken in
# ticks of 16 cycles. The reset value of REF_DEADLINE is that limit.
RETENTION_CYCLES = 64000
REFRESH_INTERVAL = RETENTION_CYCLES // ROW_GROUPS
DEADLINE_LIMIT = (REFRESH_INTERVAL - 31 - (SUBARRAYS - 1)) // 16 * 16

INTERLEAVE_16 = 0
INTERLEAVE_64 = 1

# REGISTER OFFSETS
CTRL = 0x000
TRC = 0x004
TRRD = 0x008
TRFC = 0x00C
REF_DEADLINE = 0x010
SLOT_CYCLES = 0x014
STATUS = 0x018
STICKY = 0x01C
SCHED_LO = 0x020
SCHED_HI = 0x024
SCHED_COMMIT = 0x028

OKAY = 0
SLVERR = 2

# STICKY FIELDS
STICKY_OVERFLOW = 0
STICKY_UNDERFLOW = 4
STICKY_FORCED = 8
STICKY_CONFLICT = 12
STICKY_UNCORRECTED = 16
STICKY_CORRECTED = 20


# HSIAO (72,64) CODE

def hsiao_columns():
    weight_three = [value for value in range(256) if bin(value).count("1") == 3]
    weight_five = [value for value in range(256) if bin(value).count("1") == 5]
    return weight_three + weight_five[:HALF_BITS - len(weight_three)]


COLUMNS = hsiao_columns()
SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}
SYNDROME_TO_BIT.update({1 << j: HALF_BITS + j for j in range(CHECK_BITS)})


def hsiao_check(data):
    check = 0
    for bit in range(HALF_BITS):
        if (data >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def encode_half(data):
    return (hsiao_check(data) << HALF_BITS) | data


def decode_half(code):
    """Return (data, corrected, uncorrectable) for one 72-bit half."""
    data = code & ((1 << HALF_BITS) - 1)
    syndrome = hsiao_check(data) ^ (code >> HALF_BITS)
    if syndrome == 0:
        return data, False, False
    if syndrome not in SYNDROME_TO_BIT:
        return data, False, True
    bit = SYNDROME_TO_BIT[syndrome]
    if bit < HALF_BITS:
        data ^= 1 << bit
    return data, True, False


def encode_quarter(data):
    low = encode_half(data & ((1 << HALF_BITS) - 1))
    high = encode_half(data >> HALF_BITS)
    return (high << 72) | low


def decode_quarter(code):
    low, low_corrected, low_bad = decode_half(code & ((1 << 72) - 1))
    high, high_corrected, high_bad = decode_half(code >> 72)
    return (high << HALF_BITS) | low, low_corrected or high_corrected, low_bad or high_bad


# ADDRESS MAP

@dataclass(frozen=True)
class QuarterAddress:
    channel: int
    local: int

    @property
    def subarray(self):
        return self.local & ((1 << SUBARRAY_BITS) - 1)

    @property
    def column(self):
        return (self.local >> SUBARRAY_BITS) & ((1 << COLUMN_BITS) - 1)

    @property
    def row(self):
        return self.local >> (SUBARRAY_BITS + COLUMN_BITS)

    @property
    def row_group(self):
        return self.row >> (ROW_BITS - GROUP_BITS)


def vector_address(row, column, subarray):
    return (row << (SUBARRAY_BITS + COLUMN_BITS)) | (column << SUBARRAY_BITS) | subarray


def quarter_addresses(vector, interleave):
    vector &= (1 << ADDRESS_BITS) - 1
    if interleave == INTERLEAVE_16:
        return [QuarterAddress(quarter, vector) for quarter in range(CHANNELS)]
    channel = vector & 0x3
    return [QuarterAddress(channel, ((vector >> 2) << 2) | quarter) for quarter in range(CHANNELS)]


def quarter_of(vector_data, quarter):
    return (vector_data >> (QUARTER_BITS * quarter)) & ((1 << QUARTER_BITS) - 1)


# REGISTERS

@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: int
    mask: int


REGISTERS = [
    Register("CTRL", CTRL, "RW", 0, 0x1),
    Register("TRC", TRC, "RW", 10, 0x1F),
    Register("TRRD", TRRD, "RW", 1, 0x7),
    Register("TRFC", TRFC, "RW", 20, 0x3F),
    Register("REF_DEADLINE", REF_DEADLINE, "RW", DEADLINE_LIMIT, 0x3FF),
    Register("SLOT_CYCLES", SLOT_CYCLES, "RW", 2, 0xFF),
    Register("STATUS", STATUS, "RO", 0, 0x7F),
    Register("STICKY", STICKY, "W1C", 0, 0xFFFFFF),
    Register("SCHED_LO", SCHED_LO, "RW", 0, 0xFFFFFFFF),
    Register("SCHED_HI", SCHED_HI, "RW", 0, 0xFFFFFFFF),
    Register("SCHED_COMMIT", SCHED_COMMIT, "WO", 0, 0x800000FF),
]
REGISTER_AT = {register.address: register for register in REGISTERS}
ACCESS_CODE = {"RW": 0, "RO": 1, "W1C": 2, "WO": 3}


def strobe_mask(strobe):
    return sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)


# LANE STATES
LANE_UP = "up"
LANE_HELD = "held"            # in a lane reset, or in the reset sequence that a fault starts
LANE_DRAINING = "draining"

# Lane faults and the sticky field that reports each
OVERFLOW = "overflow"         # a beat lost because the buffer was full
WRITER_CHECK = "writer"       # the write side sees an unused code or a reader ahead of it
DISAGREEMENT = "disagreement" # the read side sees an unused code, a pointer too far ahead or an unwritten entry
FAULT_FIELD = {OVERFLOW: STICKY_OVERFLOW, WRITER_CHECK: STICKY_OVERFLOW, DISAGREEMENT: STICKY_UNDERFLOW}


@dataclass
class Response:
    error: bool
    data: int | None  # None where the data is not defined


@dataclass
class Tile:
    """Port-level behaviour with every request taken in request order."""

    subarrays: int = SUBARRAYS
    interleave: int = INTERLEAVE_16
    stored: dict = field(default_factory=dict)   # (channel, local) -> 144-bit codeword
    lane_up: list = field(default_factory=lambda: [True] * CHANNELS)
    registers: dict = field(default_factory=dict)
    staging: int = 0
    schedule: dict = field(default_factory=dict)
    table_loaded: bool = False
    lane_state: list = field(default_factory=lambda: [LANE_UP] * CHANNELS)
    lane_in_reset: list = field(default_factory=lambda: [False] * CHANNELS)
    lane_in_fault: list = field(default_factory=lambda: [False] * CHANNELS)

    def __post_init__(self):
        self.reset_registers()

    # REGISTER FILE
    def reset_registers(self):
        # The csr reset: every register to its reset value, and the schedule table read as not
        # loaded until a commit loads it again.
        self.registers = {register.address: register.reset for register in REGISTERS}
        self.interleave = INTERLEAVE_16
        self.table_loaded = False

    def set_sticky(self, field_base, channel):
        self.registers[STICKY] |= 1 << (field_base + channel)

    def status(self):
        value = sum(1 << channel for channel in range(CHANNELS) if self.lane_up[channel])
        value |= 1 << 4
        value |= int(self.table_loaded) << 5
        return value

    def register_read(self, address):
        register = REGISTER_AT.get(address)
        if register is None:
            return 0, SLVERR
        if register.access == "WO":
            return 0, OKAY
        if address == STATUS:
            return self.status(), OKAY
        return self.registers[address] & register.mask, OKAY

    def register_write(self, address, data, strobe=0xF):
        register = REGISTER_AT.get(address)
        if register is None:
            return SLVERR
        written = strobe_mask(strobe) & register.mask
        old = self.registers[address]
        if register.access == "RW":
            self.registers[address] = (old & ~written) | (data & written)
        elif register.access == "W1C":
            self.registers[address] = old & ~(data & written)
        elif register.access == "WO":
            value = data & written
            word = value & 0xFF
            self.schedule[word] = (self.registers[SCHED_HI] << 32) | self.registers[SCHED_LO]
            self.table_loaded = bool(value >> 31)
        if address == CTRL:
            self.interleave = self.registers[CTRL] & 1
        return OKAY

    # REQUESTS
    def quarter_available(self, address):
        return self.lane_up[address.channel] and address.subarray < self.subarrays

    def request(self, write, vector, data=0):
        error = False
        result = 0
        for quarter, address in enumerate(quarter_addresses(vector, self.interleave)):
            key = (address.channel, address.local)
            if not self.quarter_available(address):
                error = True
                continue
            if write:
                self.stored[key] = encode_quarter(quarter_of(data, quarter))
                continue
            value, corrected, uncorrectable = decode_quarter(self.stored.get(key, 0))
            if uncorrectable:
                self.set_sticky(STICKY_UNCORRECTED, address.channel)
                error = True
            elif corrected:
                self.set_sticky(STICKY_CORRECTED, address.channel)
            result |= value << (QUARTER_BITS * quarter)
        if error:
            return Response(True, None)
        return Response(False, 0 if write else result)

    # LANE RESETS AND FAULTS
    # A fault takes the lane down as a lane reset does, and the lane then releases itself. Each
    # event is reported once, and not while the lane is held down. A fault while the lane drains
    # is reported and holds the lane again.
    def set_lane(self, channel, state):
        self.lane_state[channel] = state
        self.lane_up[channel] = state == LANE_UP

    def lane_reset(self, channel):
        self.lane_in_reset[channel] = True
        self.set_lane(channel, LANE_HELD)

    def lane_release(self, channel):
        self.lane_in_reset[channel] = False
        if not self.lane_in_fault[channel]:
            self.set_lane(channel, LANE_DRAINING)

    def lane_fault(self, channel, event):
        """Return whether the event is reported."""
        if event not in FAULT_FIELD:
            raise ValueError(f"unknown lane fault {event}")
        if self.lane_state[channel] == LANE_HELD:
            return False
        self.set_sticky(FAULT_FIELD[event], channel)
        self.lane_in_fault[channel] = True
        self.set_lane(channel, LANE_HELD)
        return True

    def fault_reset_done(self, channel):
        self.lane_in_fault[channel] = False
        if not self.lane_in_reset[channel]:
            self.set_lane(channel, LANE_DRAINING)

    def lane_drained(self, channel):
        if self.lane_state[channel] == LANE_DRAINING:
            self.set_lane(channel, LANE_UP)

    def unsolicited_beat(self, channel):
        """A beat with no read outstanding is dropped, and reported only while the lane is up."""
        if self.lane_state[channel] == LANE_UP:
            self.set_sticky(STICKY_UNDERFLOW, channel)

    # BACKDOOR
    def store(self, channel, local, codeword):
        self.stored[(channel, local)] = codeword

    def flip(self, channel, local, mask):
        key = (channel, local)
        self.stored[key] = self.stored.get(key, 0) ^ mask

    def codeword(self, channel, local):
        return self.stored.get((channel, local), 0)
