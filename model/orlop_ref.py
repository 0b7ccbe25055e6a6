# ----------------------------------------------------------------------------
# orlop_ref.py : transaction-level reference model of Orlop-IECC
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field as dataclass_field
from enum import Enum

# ============================================================================
# Widths, addresses and reset values
# ============================================================================
ADDRESS_BITS      = 40
LINE_BITS         = 34
DATA_BITS         = 512
HALF_BITS         = 256
CHECK_BITS        = 10
STROBE_BITS       = 64
FIELDS_PER_LINE   = 16
CACHE_SETS        = 256
CACHE_WAYS        = 2

ADDRESS_MASK      = (1 << ADDRESS_BITS) - 1
LINE_MASK         = (1 << LINE_BITS) - 1
DATA_MASK         = (1 << DATA_BITS) - 1
HALF_MASK         = (1 << HALF_BITS) - 1
CHECK_MASK        = (1 << CHECK_BITS) - 1
WORD_MASK         = 0xFFFF_FFFF
FULL_STROBES      = (1 << STROBE_BITS) - 1

CONFIG_BASE       = 0xFF_FFFF_F000
CARVE_BASE_RESET  = 0x2_0000_0000
CARVE_LIMIT_RESET = 0x2_2000_0000
REGISTER_ID       = 0x4F52_4C50
COUNT_MAX         = WORD_MASK

ZERO_FIELD        = 0x0070_0000
INIT_CHECK_LINE   = sum(ZERO_FIELD << (32 * index) for index in range(FIELDS_PER_LINE))

# AXI responses
OKAY              = 0
SLVERR            = 2
DECERR            = 3

# Scheduler opcodes
OP_READ           = 0
OP_WRITE          = 1
OP_WRITEX         = 2

# Packet opcodes
PKT_NOP           = 0x00
PKT_SET_CARVE     = 0x01
PKT_FLUSH         = 0x02
PKT_INIT          = 0x03
PKT_CLEAR_LOG     = 0x04
PKT_SET_CONTROL   = 0x05


# ============================================================================
# Hsiao (266,256) code
# ============================================================================
class Status(Enum):
    CLEAN         = 0
    CORRECTED     = 1
    UNCORRECTABLE = 2


@dataclass(frozen=True)
class Decoded:
    status:   Status
    data:     int
    syndrome: int


def hsiao_columns():
    columns = []
    for weight in (3, 5):
        for value in range(1 << CHECK_BITS):
            if value.bit_count() == weight and len(columns) < HALF_BITS:
                columns.append(value)
    return tuple(columns)


class HsiaoCode:
    def __init__(self, columns=None):
        self.columns = tuple(hsiao_columns() if columns is None else columns)
        self.rows = []
        for bit in range(CHECK_BITS):
            row = 0
            for position, column in enumerate(self.columns):
                if (column >> bit) & 1:
                    row |= 1 << position
            self.rows.append(row)
        self.position = {}
        for position, column in enumerate(self.columns):
            self.position.setdefault(column, position)

    def check(self, data):
        check = 0
        for bit, row in enumerate(self.rows):
            check |= ((data & row).bit_count() & 1) << bit
        return check

    def syndrome(self, data, check):
        return (check ^ self.check(data)) & CHECK_MASK

    def decode(self, data, check):
        syndrome = self.syndrome(data, check)
        if syndrome == 0:
            return Decoded(Status.CLEAN, data, syndrome)
        if syndrome in self.position:
            return Decoded(Status.CORRECTED, data ^ (1 << self.position[syndrome]), syndrome)
        if syndrome.bit_count() == 1:
            return Decoded(Status.CORRECTED, data, syndrome)
        return Decoded(Status.UNCORRECTABLE, data, syndrome)


HSIAO = HsiaoCode()


# ============================================================================
# Check field
# ============================================================================
class Outcome(Enum):
    CLEAN         = 0
    CORRECTED     = 1
    UNCORRECTABLE = 2
    ZERO          = 3
    POISON        = 4


@dataclass(frozen=True)
class LineRead:
    outcome:  Outcome
    response: int
    data:     int
    syndrome: int


def majority(value):
    return (value & 7).bit_count() >= 2


def field_zero(field):
    return majority(field >> 20)


def field_poison(field):
    return majority(field >> 23)


def make_field(check, zero, poison):
    return (check & 0xFFFFF) | (0b111 << 20 if zero else 0) | (0b111 << 23 if poison else 0)


def line_check(data, code=HSIAO):
    return code.check(data & HALF_MASK) | (code.check((data >> HALF_BITS) & HALF_MASK) << CHECK_BITS)


def line_syndrome(data, field, code=HSIAO):
    return (field & 0xFFFFF) ^ line_check(data, code)


def encode_field(data, poison=False, code=HSIAO):
    return make_field(line_check(data, code), data == 0 and not poison, poison)


# Poison is tested before the zero flag because it takes precedence.
def decode_line(raw, field, code=HSIAO):
    syndrome = line_syndrome(raw, field, code)
    if field_poison(field):
        return LineRead(Outcome.POISON, SLVERR, raw, syndrome)
    if field_zero(field):
        return LineRead(Outcome.ZERO, OKAY, 0, syndrome)

    low = code.decode(raw & HALF_MASK, field & CHECK_MASK)
    high = code.decode((raw >> HALF_BITS) & HALF_MASK, (field >> CHECK_BITS) & CHECK_MASK)
    statuses = (low.status, high.status)
    if Status.UNCORRECTABLE in statuses:
        return LineRead(Outcome.UNCORRECTABLE, SLVERR, raw, syndrome)
    if Status.CORRECTED in statuses:
        return LineRead(Outcome.CORRECTED, OKAY, low.data | (high.data << HALF_BITS), syndrome)
    return LineRead(Outcome.CLEAN, OKAY, raw, syndrome)


def merge_bytes(old, new, strobes):
    mask = 0
    for byte in range(STROBE_BITS):
        if (strobes >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask & DATA_MASK) | (new & mask)


# A zero line is sent as WRITEX unless it carries poison, which must reach DRAM.
# With Write-X disabled (ECO 2) it is a WRITE of zeros whose field keeps the
# zero flag, because the check bits of a zero line are zero.
def write_command(line, poison=False, code=HSIAO, writex=True):
    if line == 0 and not poison:
        return (OP_WRITEX if writex else OP_WRITE), ZERO_FIELD
    return OP_WRITE, encode_field(line, poison, code)


# ============================================================================
# Address map
# ============================================================================
class RequestKind(Enum):
    DATA   = 0
    ERROR  = 1
    CONFIG = 2


@dataclass(frozen=True)
class Classified:
    kind:     RequestKind
    response: int
    line:     int


def good_shape(address, length, size):
    return length == 0 and size == 6 and (address & 0x3F) == 0


def in_window(address, config_base=CONFIG_BASE):
    return ((address & ADDRESS_MASK) >> 12) == ((config_base & ADDRESS_MASK) >> 12)


def protected_top(carve_base, carve_limit):
    return min(16 * (carve_limit - carve_base), 1 << LINE_BITS)


# Window first, then shape, then the DECERR ranges.
def classify(address, length, size, carve_base, carve_limit, config_base=CONFIG_BASE):
    line = ((address & ADDRESS_MASK) >> 6) & LINE_MASK
    if in_window(address, config_base):
        if good_shape(address, length, size):
            return Classified(RequestKind.CONFIG, OKAY, line)
        return Classified(RequestKind.ERROR, SLVERR, line)
    if not good_shape(address, length, size):
        return Classified(RequestKind.ERROR, SLVERR, line)
    if carve_base <= line < carve_limit or line >= protected_top(carve_base, carve_limit):
        return Classified(RequestKind.ERROR, DECERR, line)
    return Classified(RequestKind.DATA, OKAY, line)


def check_line_address(line, carve_base):
    return carve_base + (line >> 4)


def field_index(line):
    return line & 0xF


def cache_set(line):
    return (line >> 4) & 0xFF


def cache_tag(line):
    return line >> 12


def cache_bank(line):
    return line & 0x3


def row_slot(line):
    return (line >> 2) & 0x3


def field_of(check_line, index):
    return (check_line >> (32 * index)) & WORD_MASK


def with_field(check_line, index, field):
    shift = 32 * index
    return (check_line & ~(WORD_MASK << shift)) | ((field & WORD_MASK) << shift)


# ============================================================================
# Issue decision
# ============================================================================
class Access(Enum):
    READ  = 0
    WRITE = 1


class StrobeClass(Enum):
    NONE    = 0
    PARTIAL = 1
    FULL    = 2


class Tracker(Enum):
    NONE   = 0
    OPEN   = 1
    ISSUED = 2


class Row(Enum):
    HOLD         = "held at L1 by a write-back or a victim of its set"
    RETIRE       = "no strobes: retired with OKAY, no command"
    WAIT_SLOT    = "tracker entry waits for the fill slot release"
    CHAIN        = "new tracker entry chained behind the issued one"
    MERGE        = "merged into the open tracker entry"
    READ_ZERO    = "zero return, no command"
    READ_HIT     = "READ"
    READ_MISS    = "fill READ, then speculative data READ"
    WRITE_HIT    = "WRITE or WRITEX, field update"
    WRITE_MISS   = "fill READ, then WRITE or WRITEX, field into the fill slot"
    PARTIAL_ZERO = "strobed bytes merged with zeros, WRITE, field update"
    ZERO_RETIRE  = "zero line stays zero: retired with OKAY, no command, no field update"
    PARTIAL_RMW  = "tracker RMW, old-data READ"
    PARTIAL_MISS = "fill READ, then tracker RMW old-data READ"


@dataclass(frozen=True)
class CheckState:
    hit:                 bool    = True
    field:               int     = 0
    slot_pending:        bool    = False
    tracker:             Tracker = Tracker.NONE
    speculative_pending: bool    = False
    write_back:          bool    = False
    replay:              bool    = False
    victim_set:          bool    = False
    own_fill:            bool    = False


# Commands are (opcode, target) with target "check" for the carve-out line.
@dataclass(frozen=True)
class Decision:
    row:      Row
    commands: tuple = ()
    field:    object = None
    tracker:  bool = False


def strobe_class(strobes):
    if strobes & FULL_STROBES == 0:
        return StrobeClass.NONE
    if strobes & FULL_STROBES == FULL_STROBES:
        return StrobeClass.FULL
    return StrobeClass.PARTIAL


def field_says_zero(field):
    return field_zero(field) and not field_poison(field)


# The set holds of a victim let the check line that it makes room for pass.
# eco1 retires a partial write that leaves a cached zero line zero, except a
# tracker replay; writex_disable is CONTROL bit 0 of ECO 2.
def decide(access, state, data=0, strobes=FULL_STROBES, eco1=False, writex_disable=False):
    if state.write_back or (state.victim_set and not state.own_fill):
        return Decision(Row.HOLD)

    fill = () if state.hit or state.slot_pending else ((OP_READ, "check"),)

    # Reads
    if access is Access.READ:
        if not state.hit:
            return Decision(Row.READ_MISS, fill + ((OP_READ, "data"),))
        if field_says_zero(state.field):
            return Decision(Row.READ_ZERO)
        return Decision(Row.READ_HIT, ((OP_READ, "data"),))

    # Tracker hazards
    kind = strobe_class(strobes)
    if kind is StrobeClass.NONE:
        return Decision(Row.RETIRE)
    if state.speculative_pending:
        return Decision(Row.WAIT_SLOT, tracker=True)
    if state.tracker is Tracker.ISSUED:
        return Decision(Row.CHAIN, tracker=True)
    if state.tracker is Tracker.OPEN:
        return Decision(Row.MERGE)

    # Writes
    written = merge_bytes(0, data, strobes)
    if kind is StrobeClass.FULL:
        opcode, field = write_command(written, writex=not writex_disable)
        if state.hit:
            return Decision(Row.WRITE_HIT, ((opcode, "data"),), field)
        return Decision(Row.WRITE_MISS, fill + ((opcode, "data"),), field)
    if not state.hit:
        return Decision(Row.PARTIAL_MISS, fill + ((OP_READ, "data"),), tracker=True)
    if field_says_zero(state.field):
        if eco1 and written == 0 and not state.replay:
            return Decision(Row.ZERO_RETIRE)
        return Decision(Row.PARTIAL_ZERO, ((OP_WRITE, "data"),), encode_field(written))
    return Decision(Row.PARTIAL_RMW, ((OP_READ, "data"),), tracker=True)


@dataclass(frozen=True)
class RmwResult:
    opcode:   int
    field:    int
    line:     int
    response: int
    old:      Outcome


# The old line keeps its poison until every byte has been overwritten.
def complete_rmw(raw, field, data, strobes, code=HSIAO, writex=True):
    old = decode_line(raw, field, code)
    merged = merge_bytes(old.data, data, strobes)
    poison = old.outcome in (Outcome.POISON, Outcome.UNCORRECTABLE) and strobes != FULL_STROBES
    opcode, new_field = write_command(merged, poison, code, writex)
    return RmwResult(opcode, new_field, merged, SLVERR if poison else OKAY, old.outcome)


# ============================================================================
# Configuration registers and packets
# ============================================================================
@dataclass
class Registers:
    carve_base:  int  = CARVE_BASE_RESET
    carve_limit: int  = CARVE_LIMIT_RESET
    control:     int  = 0
    ce_count:    int  = 0
    ue_count:    int  = 0
    ce_line:     int  = 0
    ue_line:     int  = 0
    flush_busy:  bool = False
    init_busy:   bool = False


def packet_word(packet, index):
    return (packet >> (32 * index)) & WORD_MASK


def register_line(registers, cache_empty):
    status = int(registers.flush_busy) | (int(registers.init_busy) << 1) | (int(cache_empty) << 2)
    words = [
        REGISTER_ID,
        status,
        registers.control & 1,
        registers.carve_base & WORD_MASK,
        registers.carve_base >> 32,
        registers.carve_limit & WORD_MASK,
        registers.carve_limit >> 32,
        registers.ce_count,
        registers.ue_count,
        registers.ce_line & WORD_MASK,
        registers.ce_line >> 32,
        registers.ue_line & WORD_MASK,
        registers.ue_line >> 32,
    ]
    return sum(word << (32 * index) for index, word in enumerate(words))


# ============================================================================
# Response order rules
# ============================================================================
# A burst is a bad read of more than one beat. A waited read is a zero, error
# or register read that found an older read of its ID outstanding.
@dataclass(frozen=True)
class ReadRecord:
    tag:    int
    id:     int
    data:   bool
    burst:  bool = False
    waited: bool = False


def b_order_violations(accepted_tags, returned_tags):
    problems = []
    for position, tag in enumerate(returned_tags):
        if position >= len(accepted_tags) or accepted_tags[position] != tag:
            problems.append(f"B {position} is {tag}, expected acceptance order")
            break
    return problems


# Same-ID reads keep acceptance order. Data reads, bad bursts and reads that
# waited for their ID keep it among themselves.
def r_order_violations(accepted, returned_tags):
    problems = []
    order = {record.tag: position for position, record in enumerate(accepted)}
    records = {record.tag: record for record in accepted}
    last_of_id = {}
    last_data = -1
    seen = set()
    for tag in returned_tags:
        if tag not in records or tag in seen:
            problems.append(f"R tag {tag} unknown or repeated")
            continue
        seen.add(tag)
        record = records[tag]
        if order[tag] < last_of_id.get(record.id, -1):
            problems.append(f"R tag {tag} passes an older read of ID {record.id}")
        last_of_id[record.id] = order[tag]
        if record.data or record.burst or record.waited:
            if order[tag] < last_data:
                problems.append(f"read {tag} passes an older read of the data order")
            last_data = order[tag]
    return problems


# ============================================================================
# Transaction-level model
# ============================================================================
@dataclass(frozen=True)
class Command:
    opcode: int
    line:   int
    data:   int = 0


@dataclass
class CacheLine:
    tag:   int
    data:  int
    dirty: bool = False


@dataclass
class WriteResult:
    response: int
    commands: list = dataclass_field(default_factory=list)
    event:    object = None


@dataclass(frozen=True)
class Beat:
    data:     int
    response: int
    last:     bool


@dataclass
class ReadResult:
    beats:    list
    commands: list = dataclass_field(default_factory=list)
    outcome:  object = None
    event:    object = None


# Requests complete one at a time in acceptance order. Timing hazards
# (merging, chaining, holds) do not arise here; decide() covers them. The
# switches eco1 and eco2 select the revisions; ECO 2 includes ECO 1.
class ReferenceModel:
    def __init__(self, config_base=CONFIG_BASE, code=HSIAO, eco1=False, eco2=False):
        self.config_base = config_base
        self.code = code
        self.eco1 = eco1 or eco2
        self.eco2 = eco2
        self.dram = {}
        self.reset()

    def writex_enabled(self):
        return not (self.eco2 and self.registers.control & 1)

    def reset(self):
        self.registers = Registers()
        self.ways = [[None] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.replace = [0] * CACHE_SETS

    # DRAM and error injection
    def inject(self, line, flip):
        self.dram[line] = self.dram.get(line, 0) ^ flip

    def _issue(self, commands, opcode, line, data=0):
        if opcode == OP_WRITE:
            self.dram[line] = data & DATA_MASK
        elif opcode == OP_WRITEX:
            self.dram[line] = 0
        commands.append(Command(opcode, line, data if opcode == OP_WRITE else 0))
        return self.dram.get(line, 0)

    # Check cache
    def cache_empty(self):
        return all(way is None for ways in self.ways for way in ways)

    def _check_line(self, line, commands):
        index = line >> 4
        ways = self.ways[index & 0xFF]
        for number, way in enumerate(ways):
            if way is not None and way.tag == index >> 8:
                self.replace[index & 0xFF] = 1 - number
                return way, True

        if None in ways:
            victim = ways.index(None)
        else:
            victim = self.replace[index & 0xFF]
            evicted = ways[victim]
            if evicted.dirty:
                address = self.registers.carve_base + ((evicted.tag << 8) | (index & 0xFF))
                self._issue(commands, OP_WRITE, address, evicted.data)

        data = self._issue(commands, OP_READ, check_line_address(line, self.registers.carve_base))
        ways[victim] = CacheLine(index >> 8, data)
        self.replace[index & 0xFF] = 1 - victim
        return ways[victim], False

    def _set_field(self, way, line, value):
        way.data = with_field(way.data, field_index(line), value)
        way.dirty = True

    def _write_back_all(self, commands):
        for set_index, ways in enumerate(self.ways):
            for way in ways:
                if way is not None and way.dirty:
                    address = self.registers.carve_base + ((way.tag << 8) | set_index)
                    self._issue(commands, OP_WRITE, address, way.data)
        self.ways = [[None] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.replace = [0] * CACHE_SETS

    # Error log
    def _log(self, outcome, line):
        registers = self.registers
        if outcome is Outcome.CORRECTED:
            registers.ce_count = min(registers.ce_count + 1, COUNT_MAX)
            registers.ce_line = line
            return "ce"
        if outcome is Outcome.UNCORRECTABLE:
            registers.ue_count = min(registers.ue_count + 1, COUNT_MAX)
            registers.ue_line = line
            return "ue"
        return None

    # Packets
    def packet(self, packet):
        registers = self.registers
        opcode = packet_word(packet, 0) & 0xFF
        commands = []

        if opcode == PKT_NOP:
            return OKAY, commands

        if opcode == PKT_SET_CARVE:
            base = packet_word(packet, 1) | ((packet_word(packet, 2) & 3) << 32)
            limit = packet_word(packet, 3) | ((packet_word(packet, 4) & 3) << 32)
            if not self.cache_empty() or base >= limit:
                return SLVERR, commands
            registers.carve_base = base
            registers.carve_limit = limit
            return OKAY, commands

        if opcode == PKT_FLUSH:
            self._write_back_all(commands)
            return OKAY, commands

        if opcode == PKT_INIT:
            first = packet_word(packet, 1) | ((packet_word(packet, 2) & 3) << 32)
            count = packet_word(packet, 3)
            if count == 0 or first < registers.carve_base or first + count > registers.carve_limit:
                return SLVERR, commands
            self._write_back_all(commands)
            for address in range(first, first + count):
                self._issue(commands, OP_WRITE, address, INIT_CHECK_LINE)
            return OKAY, commands

        if opcode == PKT_CLEAR_LOG:
            registers.ce_count = 0
            registers.ue_count = 0
            registers.ce_line = 0
            registers.ue_line = 0
            return OKAY, commands

        if opcode == PKT_SET_CONTROL:
            if self.eco2:
                registers.control = packet_word(packet, 1) & 1
            return OKAY, commands

        return SLVERR, commands

    # AXI write
    def write(self, address, data, strobes, length=0, size=6):
        registers = self.registers
        request = classify(address, length, size, registers.carve_base, registers.carve_limit,
                           self.config_base)
        if request.kind is RequestKind.ERROR:
            return WriteResult(request.response)
        if request.kind is RequestKind.CONFIG:
            response, commands = self.packet(data)
            return WriteResult(response, commands)

        line = request.line
        kind = strobe_class(strobes)
        if kind is StrobeClass.NONE:
            return WriteResult(OKAY)

        commands = []
        way, hit = self._check_line(line, commands)
        current = field_of(way.data, field_index(line))

        if kind is StrobeClass.FULL:
            opcode, value = write_command(data & DATA_MASK, code=self.code, writex=self.writex_enabled())
            self._issue(commands, opcode, line, data & DATA_MASK)
            self._set_field(way, line, value)
            return WriteResult(OKAY, commands)

        if hit and field_says_zero(current):
            written = merge_bytes(0, data, strobes)
            if self.eco1 and written == 0:
                return WriteResult(OKAY, commands)
            self._issue(commands, OP_WRITE, line, written)
            self._set_field(way, line, encode_field(written, code=self.code))
            return WriteResult(OKAY, commands)

        raw = self._issue(commands, OP_READ, line)
        result = complete_rmw(raw, current, data, strobes, self.code, self.writex_enabled())
        event = self._log(result.old, line)
        self._issue(commands, result.opcode, line, result.line)
        self._set_field(way, line, result.field)
        return WriteResult(result.response, commands, event)

    # AXI read
    def read(self, address, length=0, size=6):
        registers = self.registers
        request = classify(address, length, size, registers.carve_base, registers.carve_limit,
                           self.config_base)
        if request.kind is RequestKind.ERROR:
            beats = [Beat(0, request.response, beat == length) for beat in range(length + 1)]
            return ReadResult(beats)
        if request.kind is RequestKind.CONFIG:
            return ReadResult([Beat(register_line(registers, self.cache_empty()), OKAY, True)])

        line = request.line
        commands = []
        way, hit = self._check_line(line, commands)
        current = field_of(way.data, field_index(line))

        if hit and field_says_zero(current):
            return ReadResult([Beat(0, OKAY, True)], commands, Outcome.ZERO)

        raw = self._issue(commands, OP_READ, line)
        result = decode_line(raw, current, self.code)
        event = self._log(result.outcome, line)
        return ReadResult([Beat(result.data, result.response, True)], commands, result.outcome, event)
