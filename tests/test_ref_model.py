# ----------------------------------------------------------------------------
# test_ref_model.py : tests of the Orlop-IECC reference model
# ----------------------------------------------------------------------------
import itertools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors                                  # noqa: E402
import orlop_ref as ref                             # noqa: E402
from orlop_ref import Access, CheckState, Row, Tracker  # noqa: E402

GENERATOR = random.Random(20)
LINE = GENERATOR.getrandbits(512)
NON_ZERO_FIELD = ref.encode_field(LINE)


# ============================================================================
# Helpers shared with the failure test
# ============================================================================
def single_error_failures(code, data):
    check = code.check(data)
    failures = []
    for position in range(ref.HALF_BITS + ref.CHECK_BITS):
        if position < ref.HALF_BITS:
            decoded = code.decode(data ^ (1 << position), check)
        else:
            decoded = code.decode(data, check ^ (1 << (position - ref.HALF_BITS)))
        if decoded.status is not ref.Status.CORRECTED or decoded.data != data:
            failures.append(position)
    return failures


def double_error_failures(code, data):
    check = code.check(data)
    failures = []
    for first, second in itertools.combinations(range(ref.HALF_BITS + ref.CHECK_BITS), 2):
        stored_data, stored_check = data, check
        for position in (first, second):
            if position < ref.HALF_BITS:
                stored_data ^= 1 << position
            else:
                stored_check ^= 1 << (position - ref.HALF_BITS)
        if code.decode(stored_data, stored_check).status is not ref.Status.UNCORRECTABLE:
            failures.append((first, second))
    return failures


# ============================================================================
# Hsiao code
# ============================================================================
def test_columns_follow_definition():
    columns = ref.HSIAO.columns
    weight_three = [value for value in range(1024) if value.bit_count() == 3]
    weight_five = [value for value in range(1024) if value.bit_count() == 5]
    assert len(weight_three) == 120
    assert list(columns) == weight_three + weight_five[:136]
    assert len(set(columns)) == 256


def test_zero_line_field():
    assert ref.line_check(0) == 0
    assert ref.encode_field(0) == ref.ZERO_FIELD == 0x0070_0000


@pytest.mark.parametrize("half", [0, 1])
def test_every_single_error_is_corrected(half):
    data = (LINE >> (256 * half)) & ref.HALF_MASK
    assert single_error_failures(ref.HSIAO, data) == []


@pytest.mark.parametrize("half", [0, 1])
def test_every_double_error_is_flagged(half):
    data = (LINE >> (256 * half)) & ref.HALF_MASK
    assert double_error_failures(ref.HSIAO, data) == []


def test_line_single_errors_are_corrected():
    for position in range(512):
        read = ref.decode_line(LINE ^ (1 << position), NON_ZERO_FIELD)
        assert read.outcome is ref.Outcome.CORRECTED
        assert read.data == LINE and read.response == ref.OKAY
    for position in range(20):
        read = ref.decode_line(LINE, NON_ZERO_FIELD ^ (1 << position))
        assert read.outcome is ref.Outcome.CORRECTED and read.data == LINE


def test_one_error_per_half_is_corrected():
    read = ref.decode_line(LINE ^ (1 << 3) ^ (1 << 400), NON_ZERO_FIELD)
    assert read.outcome is ref.Outcome.CORRECTED and read.data == LINE


def test_uncorrectable_half_returns_raw_data():
    raw = LINE ^ (1 << 3) ^ (1 << 5) ^ (1 << 400)
    read = ref.decode_line(raw, NON_ZERO_FIELD)
    assert read.outcome is ref.Outcome.UNCORRECTABLE
    assert read.response == ref.SLVERR and read.data == raw


# The checks above must catch a broken H matrix.
def test_checks_catch_a_corrupted_column():
    columns = list(ref.HSIAO.columns)
    columns[5] = columns[6]
    assert single_error_failures(ref.HsiaoCode(columns), LINE & ref.HALF_MASK) != []

    columns = list(ref.HSIAO.columns)
    columns[17] = 0b0000000011
    assert double_error_failures(ref.HsiaoCode(columns), LINE & ref.HALF_MASK) != []


# ============================================================================
# Zero and poison votes
# ============================================================================
@pytest.mark.parametrize("flips", range(8))
def test_zero_vote(flips):
    field = ref.ZERO_FIELD ^ (flips << 20)
    votes_zero = (~flips & 7).bit_count() >= 2
    assert ref.field_zero(field) == votes_zero
    read = ref.decode_line(0, field)
    assert read.outcome is (ref.Outcome.ZERO if votes_zero else ref.Outcome.CLEAN)
    assert read.data == 0 and read.response == ref.OKAY


def test_zero_vote_ignores_dram_data():
    read = ref.decode_line(LINE, ref.ZERO_FIELD)
    assert read.outcome is ref.Outcome.ZERO and read.data == 0


@pytest.mark.parametrize("flips", range(8))
def test_poison_vote(flips):
    field = NON_ZERO_FIELD | (flips << 23)
    read = ref.decode_line(LINE ^ 1, field)
    if flips.bit_count() >= 2:
        assert read.outcome is ref.Outcome.POISON
        assert read.response == ref.SLVERR and read.data == LINE ^ 1
    else:
        assert read.outcome is ref.Outcome.CORRECTED and read.data == LINE


def test_poison_wins_over_zero():
    field = ref.make_field(0, zero=True, poison=True)
    read = ref.decode_line(LINE, field)
    assert read.outcome is ref.Outcome.POISON
    assert read.response == ref.SLVERR and read.data == LINE


def test_reserved_bits_are_ignored():
    read = ref.decode_line(LINE, NON_ZERO_FIELD | (0x3F << 26))
    assert read.outcome is ref.Outcome.CLEAN


# ============================================================================
# Issue decision
# ============================================================================
FULL = ref.FULL_STROBES
HALF = (1 << 32) - 1
HIT_ZERO = CheckState(hit=True, field=ref.ZERO_FIELD)
HIT_DATA = CheckState(hit=True, field=NON_ZERO_FIELD)
HIT_POISON = CheckState(hit=True, field=ref.make_field(0, zero=True, poison=True))
MISS = CheckState(hit=False)
MISS_IN_SLOT = CheckState(hit=False, slot_pending=True)
FILL = (ref.OP_READ, "check")
READ = (ref.OP_READ, "data")
WRITE = (ref.OP_WRITE, "data")
WRITEX = (ref.OP_WRITEX, "data")

DECISIONS = [
    (Access.READ,  HIT_ZERO,     0,    FULL, Row.READ_ZERO,    ()),
    (Access.READ,  HIT_DATA,     0,    FULL, Row.READ_HIT,     (READ,)),
    (Access.READ,  HIT_POISON,   0,    FULL, Row.READ_HIT,     (READ,)),
    (Access.READ,  MISS,         0,    FULL, Row.READ_MISS,    (FILL, READ)),
    (Access.READ,  MISS_IN_SLOT, 0,    FULL, Row.READ_MISS,    (READ,)),
    (Access.WRITE, HIT_DATA,     LINE, FULL, Row.WRITE_HIT,    (WRITE,)),
    (Access.WRITE, HIT_DATA,     0,    FULL, Row.WRITE_HIT,    (WRITEX,)),
    (Access.WRITE, MISS,         LINE, FULL, Row.WRITE_MISS,   (FILL, WRITE)),
    (Access.WRITE, MISS_IN_SLOT, 0,    FULL, Row.WRITE_MISS,   (WRITEX,)),
    (Access.WRITE, HIT_ZERO,     LINE, HALF, Row.PARTIAL_ZERO, (WRITE,)),
    (Access.WRITE, HIT_ZERO,     LINE << 256, HALF, Row.PARTIAL_ZERO, (WRITE,)),
    (Access.WRITE, HIT_DATA,     LINE, HALF, Row.PARTIAL_RMW,  (READ,)),
    (Access.WRITE, HIT_POISON,   LINE, HALF, Row.PARTIAL_RMW,  (READ,)),
    (Access.WRITE, MISS,         LINE, HALF, Row.PARTIAL_MISS, (FILL, READ)),
    (Access.WRITE, HIT_DATA,     LINE, 0,    Row.RETIRE,       ()),
    (Access.WRITE, CheckState(tracker=Tracker.OPEN),   LINE, HALF, Row.MERGE,     ()),
    (Access.WRITE, CheckState(tracker=Tracker.ISSUED), LINE, FULL, Row.CHAIN,     ()),
    (Access.WRITE, CheckState(tracker=Tracker.OPEN, speculative_pending=True), LINE, FULL,
     Row.WAIT_SLOT, ()),
    (Access.READ,  CheckState(write_back=True, tracker=Tracker.OPEN), 0, FULL, Row.HOLD, ()),
    (Access.WRITE, CheckState(write_back=True), LINE, 0, Row.HOLD, ()),
    (Access.READ,  CheckState(hit=True, victim_set=True), 0, FULL, Row.HOLD, ()),
    (Access.WRITE, CheckState(hit=True, victim_set=True), LINE, HALF, Row.HOLD, ()),
    (Access.READ,  CheckState(hit=False, slot_pending=True, victim_set=True, own_fill=True), 0, FULL,
     Row.READ_MISS, (READ,)),
    (Access.WRITE, CheckState(hit=False, slot_pending=True, victim_set=True, own_fill=True), LINE, FULL,
     Row.WRITE_MISS, (WRITE,)),
    (Access.WRITE, CheckState(write_back=True, victim_set=True, own_fill=True), LINE, FULL, Row.HOLD, ()),
]


@pytest.mark.parametrize("access, state, data, strobes, row, commands", DECISIONS)
def test_decision_rows(access, state, data, strobes, row, commands):
    decision = ref.decide(access, state, data, strobes)
    assert decision.row is row
    assert decision.commands == commands


def test_write_fields():
    assert ref.decide(Access.WRITE, HIT_DATA, 0, FULL).field == ref.ZERO_FIELD
    assert ref.decide(Access.WRITE, HIT_DATA, LINE, FULL).field == NON_ZERO_FIELD
    assert ref.decide(Access.WRITE, MISS, LINE, HALF).tracker


def test_rmw_carries_poison():
    poisoned = ref.make_field(ref.line_check(LINE), zero=False, poison=True)
    result = ref.complete_rmw(LINE, poisoned, 0, HALF)
    assert result.opcode == ref.OP_WRITE and result.response == ref.SLVERR
    assert ref.field_poison(result.field) and not ref.field_zero(result.field)
    assert result.line == LINE & ~ref.HALF_MASK

    cleared = ref.complete_rmw(LINE, poisoned, 0, FULL)
    assert cleared.opcode == ref.OP_WRITEX and cleared.response == ref.OKAY


def test_rmw_uncorrectable_old_line_poisons():
    result = ref.complete_rmw(LINE ^ 0b11, NON_ZERO_FIELD, 5, 1)
    assert result.old is ref.Outcome.UNCORRECTABLE
    assert result.response == ref.SLVERR and ref.field_poison(result.field)


def test_rmw_corrects_and_zero_fills():
    corrected = ref.complete_rmw(LINE ^ (1 << 100), NON_ZERO_FIELD, 0, 1)
    assert corrected.old is ref.Outcome.CORRECTED and corrected.line == LINE & ~0xFF

    zero = ref.complete_rmw(LINE, ref.ZERO_FIELD, 0, HALF)
    assert zero.opcode == ref.OP_WRITEX and zero.field == ref.ZERO_FIELD


# ============================================================================
# Address map
# ============================================================================
BASE = ref.CARVE_BASE_RESET
LIMIT = ref.CARVE_LIMIT_RESET


@pytest.mark.parametrize("address, length, size, kind, response", [
    (0x0,                  0, 6, ref.RequestKind.DATA,   ref.OKAY),
    (0x40,                 1, 6, ref.RequestKind.ERROR,  ref.SLVERR),
    (0x40,                 0, 5, ref.RequestKind.ERROR,  ref.SLVERR),
    (0x44,                 0, 6, ref.RequestKind.ERROR,  ref.SLVERR),
    ((BASE - 1) << 6,      0, 6, ref.RequestKind.DATA,   ref.OKAY),
    (BASE << 6,            0, 6, ref.RequestKind.ERROR,  ref.DECERR),
    ((LIMIT - 1) << 6,     0, 6, ref.RequestKind.ERROR,  ref.DECERR),
    (LIMIT << 6,           0, 6, ref.RequestKind.ERROR,  ref.DECERR),
    ((LIMIT + 1) << 6,     0, 6, ref.RequestKind.ERROR,  ref.DECERR),
    (0xFF_FFFF_F000,       0, 6, ref.RequestKind.CONFIG, ref.OKAY),
    (0xFF_FFFF_FFC0,       0, 6, ref.RequestKind.CONFIG, ref.OKAY),
    (0xFF_FFFF_F040,       3, 6, ref.RequestKind.ERROR,  ref.SLVERR),
    (0xFF_FFFF_EFC0,       0, 6, ref.RequestKind.ERROR,  ref.DECERR),
])
def test_address_map(address, length, size, kind, response):
    classified = ref.classify(address, length, size, BASE, LIMIT)
    assert (classified.kind, classified.response) == (kind, response)


def test_protected_top_saturates():
    assert ref.protected_top(BASE, LIMIT) == 1 << 33
    assert ref.protected_top(0, 0x2_0000_0000) == 1 << 34


def test_check_line_mapping():
    line = 0x1_2345_6789
    assert ref.check_line_address(line, BASE) == BASE + 0x1234_5678
    assert ref.field_index(line) == 9
    assert ref.cache_set(line) == 0x78
    assert ref.cache_tag(line) == 0x12_3456
    assert ref.cache_bank(line) == 1
    assert ref.row_slot(line) == 2


# ============================================================================
# Packets and registers
# ============================================================================
WINDOW = 0xFF_FFFF_F000


def packet(opcode, *words):
    return opcode | sum(word << (32 * (index + 1)) for index, word in enumerate(words))


def register_word(model, index):
    return (model.read(WINDOW).beats[0].data >> (32 * index)) & ref.WORD_MASK


def test_register_line_after_reset():
    model = ref.ReferenceModel()
    assert register_word(model, 0) == 0x4F52_4C50
    assert register_word(model, 1) == 0b100
    assert register_word(model, 3) == 0 and register_word(model, 4) == 2
    assert register_word(model, 5) == 0x2000_0000 and register_word(model, 6) == 2
    assert all(register_word(model, index) == 0 for index in range(7, 16))


def test_set_carve_needs_empty_cache():
    model = ref.ReferenceModel()
    model.write(0x40, LINE, FULL)
    assert model.write(WINDOW, packet(0x01, 0, 1, 0x1000_0000, 1), FULL).response == ref.SLVERR
    flushed = model.write(WINDOW, packet(0x02), FULL)
    assert flushed.response == ref.OKAY and flushed.commands[0].opcode == ref.OP_WRITE
    assert model.write(WINDOW, packet(0x01, 0, 1, 0x1000_0000, 1), FULL).response == ref.OKAY
    assert model.registers.carve_base == 1 << 32
    assert model.write(WINDOW, packet(0x01, 5, 0, 5, 0), FULL).response == ref.SLVERR


def test_init_writes_zero_check_lines():
    model = ref.ReferenceModel()
    assert model.write(WINDOW, packet(0x03, BASE & ref.WORD_MASK, 2, 0), FULL).response == ref.SLVERR
    assert model.write(WINDOW, packet(0x03, 0, 1, 4), FULL).response == ref.SLVERR
    assert model.write(WINDOW, packet(0x03, 0x1FFF_FFFF, 2, 2), FULL).response == ref.SLVERR
    result = model.write(WINDOW, packet(0x03, 0, 2, 4), FULL)
    assert result.response == ref.OKAY
    assert [command.line for command in result.commands] == [BASE + index for index in range(4)]
    assert all(command.data == ref.INIT_CHECK_LINE for command in result.commands)

    model.inject(0x15, LINE)
    read = model.read(0x15 << 6)
    assert read.beats[0].data == 0 and read.outcome is ref.Outcome.ZERO


def test_other_packets():
    model = ref.ReferenceModel()
    assert model.write(WINDOW, packet(0x00), FULL).response == ref.OKAY
    assert model.write(WINDOW, packet(0x05, 1), FULL).response == ref.OKAY
    assert register_word(model, 2) == 0
    assert model.write(WINDOW, packet(0x06), FULL).response == ref.SLVERR

    model.write(0x80 << 6, LINE, FULL)
    model.inject(0x80, 1 << 9)
    assert model.read(0x80 << 6).event == "ce"
    assert register_word(model, 7) == 1 and register_word(model, 9) == 0x80
    model.write(WINDOW, packet(0x04), FULL)
    assert register_word(model, 7) == 0 and register_word(model, 9) == 0


# ============================================================================
# Transactions
# ============================================================================
def opcodes(result):
    return [command.opcode for command in result.commands]


def test_zero_lines():
    model = ref.ReferenceModel()
    first = model.write(0x1000, 0, FULL)
    assert opcodes(first) == [ref.OP_READ, ref.OP_WRITEX]
    assert first.commands[0].line == ref.check_line_address(0x40, BASE)

    read = model.read(0x1000)
    assert read.commands == [] and read.beats == [ref.Beat(0, ref.OKAY, True)]

    partial = model.write(0x1000, LINE, 0xF0)
    assert opcodes(partial) == [ref.OP_WRITE]
    assert partial.commands[0].data == ref.merge_bytes(0, LINE, 0xF0)
    assert model.read(0x1000).beats[0].data == ref.merge_bytes(0, LINE, 0xF0)


def test_no_strobe_write_retires():
    model = ref.ReferenceModel()
    result = model.write(0x1000, LINE, 0)
    assert result.response == ref.OKAY and result.commands == []


def test_poison_lifecycle():
    model = ref.ReferenceModel()
    model.write(0x2000, LINE, FULL)
    model.inject(0x80, 0b11)
    rmw = model.write(0x2000, 0, 0xFF)
    assert rmw.response == ref.SLVERR and rmw.event == "ue"
    assert opcodes(rmw) == [ref.OP_READ, ref.OP_WRITE]

    poisoned = model.read(0x2000)
    assert poisoned.beats[0].response == ref.SLVERR and poisoned.outcome is ref.Outcome.POISON
    assert poisoned.event is None

    again = model.write(0x2000, 0, ref.FULL_STROBES >> 1)
    assert again.response == ref.SLVERR and again.event is None
    assert model.read(0x2000).outcome is ref.Outcome.POISON

    model.write(0x2000, 0, FULL)
    assert model.read(0x2000).outcome is ref.Outcome.ZERO


def test_dirty_victim_is_written_back():
    model = ref.ReferenceModel()
    lines = [0x10, 0x10 + (1 << 12), 0x10 + (2 << 12)]
    for index, line in enumerate(lines):
        model.write(line << 6, LINE + index, FULL)
    evicting = model.write((0x10 + (3 << 12)) << 6, LINE, FULL)
    write_back = evicting.commands[0]
    assert write_back.opcode == ref.OP_WRITE
    assert write_back.line == ref.check_line_address(lines[1], BASE)
    assert ref.field_of(write_back.data, 0) == ref.encode_field(LINE + 1)
    assert model.read(lines[1] << 6).beats[0].data == LINE + 1


def test_reset_discards_dirty_check_lines():
    model = ref.ReferenceModel()
    model.write(0x3000, LINE, FULL)
    model.reset()
    assert model.read(0x3000).beats[0] != ref.Beat(LINE, ref.OKAY, True)

    model = ref.ReferenceModel()
    model.write(0x3000, LINE, FULL)
    model.write(WINDOW, packet(0x02), FULL)
    model.reset()
    assert model.read(0x3000).beats[0].data == LINE


def test_bad_bursts():
    model = ref.ReferenceModel()
    beats = model.read(0x40, length=3).beats
    assert [beat.response for beat in beats] == [ref.SLVERR] * 4
    assert [beat.last for beat in beats] == [False, False, False, True]
    assert model.write(0x40, LINE, FULL, length=7).response == ref.SLVERR
    decerr = model.read(BASE << 6)
    assert decerr.beats == [ref.Beat(0, ref.DECERR, True)] and decerr.commands == []


# ============================================================================
# Revisions ECO 1 and ECO 2
# ============================================================================
ZERO_BYTES = LINE << 256
HALF_BYTES_MASK = (1 << 256) - 1
ECO_DECISIONS = [
    (HIT_ZERO,                                      ZERO_BYTES, HALF, False, Row.ZERO_RETIRE,  ()),
    (HIT_ZERO,                                      LINE,       HALF, False, Row.PARTIAL_ZERO, (WRITE,)),
    (CheckState(hit=True, field=ref.ZERO_FIELD, replay=True), ZERO_BYTES, HALF, False,
     Row.PARTIAL_ZERO, (WRITE,)),
    (HIT_DATA,                                      ZERO_BYTES, HALF, False, Row.PARTIAL_RMW,  (READ,)),
    (HIT_POISON,                                    ZERO_BYTES, HALF, False, Row.PARTIAL_RMW,  (READ,)),
    (MISS,                                          ZERO_BYTES, HALF, False, Row.PARTIAL_MISS, (FILL, READ)),
    (CheckState(tracker=Tracker.OPEN),              ZERO_BYTES, HALF, False, Row.MERGE,        ()),
    (CheckState(tracker=Tracker.ISSUED),            ZERO_BYTES, HALF, False, Row.CHAIN,        ()),
    (HIT_ZERO,                                      ZERO_BYTES, HALF, True,  Row.ZERO_RETIRE,  ()),
    (HIT_DATA,                                      0,          FULL, True,  Row.WRITE_HIT,    (WRITE,)),
    (MISS,                                          0,          FULL, True,  Row.WRITE_MISS,   (FILL, WRITE)),
    (HIT_DATA,                                      LINE,       FULL, True,  Row.WRITE_HIT,    (WRITE,)),
    (HIT_ZERO,                                      LINE,       HALF, True,  Row.PARTIAL_ZERO, (WRITE,)),
]


@pytest.mark.parametrize("state, data, strobes, writex_disable, row, commands", ECO_DECISIONS)
def test_eco_decision_rows(state, data, strobes, writex_disable, row, commands):
    decision = ref.decide(Access.WRITE, state, data, strobes, eco1=True, writex_disable=writex_disable)
    assert decision.row is row
    assert decision.commands == commands


def test_eco1_switch_off_keeps_the_write():
    decision = ref.decide(Access.WRITE, HIT_ZERO, ZERO_BYTES, HALF)
    assert decision.row is Row.PARTIAL_ZERO and decision.field == ref.ZERO_FIELD


def test_eco2_field_keeps_the_zero_flag():
    decision = ref.decide(Access.WRITE, HIT_DATA, 0, FULL, writex_disable=True)
    assert decision.field == ref.ZERO_FIELD
    assert ref.write_command(0, writex=False) == (ref.OP_WRITE, ref.ZERO_FIELD)
    assert ref.write_command(0, poison=True, writex=False)[1] == ref.make_field(0, zero=False, poison=True)
    merged = ref.complete_rmw(LINE & ~ref.HALF_MASK, ref.encode_field(LINE & ~ref.HALF_MASK), 0,
                              ref.FULL_STROBES & ~HALF, writex=False)
    assert merged.opcode == ref.OP_WRITE and merged.field == ref.ZERO_FIELD and merged.line == 0


def zero_line_model(**switches):
    model = ref.ReferenceModel(**switches)
    model.write(0x40 << 6, 0, FULL)
    model.write(WINDOW, packet(0x02), FULL)
    model.read(0x41 << 6)
    return model


def test_eco1_retires_a_zero_write_to_a_cached_zero_line():
    model = zero_line_model(eco1=True)
    retired = model.write(0x40 << 6, ZERO_BYTES, HALF)
    assert retired.response == ref.OKAY and retired.commands == []
    read = model.read(0x40 << 6)
    assert read.commands == [] and read.outcome is ref.Outcome.ZERO
    assert model.write(WINDOW, packet(0x02), FULL).commands == []

    base = zero_line_model()
    assert opcodes(base.write(0x40 << 6, ZERO_BYTES, HALF)) == [ref.OP_WRITE]
    assert opcodes(base.write(WINDOW, packet(0x02), FULL)) == [ref.OP_WRITE]


def test_eco1_keeps_other_partial_writes():
    model = zero_line_model(eco1=True)
    assert opcodes(model.write(0x40 << 6, LINE, HALF)) == [ref.OP_WRITE]
    assert opcodes(model.write(0x40 << 6, ZERO_BYTES, 0xFF)) == [ref.OP_READ, ref.OP_WRITE]
    assert model.read(0x40 << 6).beats[0].data == ref.merge_bytes(0, LINE, HALF) & ~0xFFFF_FFFF_FFFF_FFFF
    assert opcodes(model.write(0x40 << 6, ZERO_BYTES, HALF)) == [ref.OP_READ, ref.OP_WRITEX]
    assert model.read(0x40 << 6).outcome is ref.Outcome.ZERO

    cold = ref.ReferenceModel(eco1=True)
    cold.write(WINDOW, packet(0x03, 0, 2, 1), FULL)
    missed = cold.write(0x40 << 6, ZERO_BYTES, HALF)
    assert opcodes(missed) == [ref.OP_READ, ref.OP_READ, ref.OP_WRITEX]


def test_eco1_then_flush_and_carve_out():
    model = zero_line_model(eco1=True)
    model.write(0x40 << 6, ZERO_BYTES, HALF)
    assert model.write(WINDOW, packet(0x01, 0, 1, 0x1000_0000, 1), FULL).response == ref.SLVERR
    model.write(WINDOW, packet(0x02), FULL)
    assert model.write(WINDOW, packet(0x01, 0, 1, 0x1000_0000, 1), FULL).response == ref.OKAY


def test_eco2_control_bit():
    model = ref.ReferenceModel(eco2=True)
    assert register_word(model, 2) == 0
    assert model.write(WINDOW, packet(0x05, 0xFFFF_FFFF), FULL).response == ref.OKAY
    assert register_word(model, 2) == 1
    model.write(WINDOW, packet(0x05, 0xFFFF_FFFE), FULL)
    assert register_word(model, 2) == 0
    model.write(WINDOW, packet(0x05, 1), FULL)
    model.reset()
    assert register_word(model, 2) == 0

    eco1 = ref.ReferenceModel(eco1=True)
    eco1.write(WINDOW, packet(0x05, 1), FULL)
    assert register_word(eco1, 2) == 0


def test_eco2_zero_lines_are_written_as_encoded_zeros():
    model = zero_line_model(eco2=True)
    model.write(WINDOW, packet(0x05, 1), FULL)
    full = model.write(0x42 << 6, 0, FULL)
    assert [(command.opcode, command.data) for command in full.commands] == [(ref.OP_WRITE, 0)]
    read = model.read(0x42 << 6)
    assert read.commands == [] and read.outcome is ref.Outcome.ZERO
    assert model.write(0x40 << 6, ZERO_BYTES, HALF).commands == []

    model.write(0x43 << 6, LINE & ~HALF_BYTES_MASK, FULL)
    rmw = model.write(0x43 << 6, 0, ref.FULL_STROBES & ~HALF)
    assert opcodes(rmw) == [ref.OP_READ, ref.OP_WRITE] and rmw.commands[1].data == 0

    flushed = model.write(WINDOW, packet(0x02), FULL)
    assert ref.field_of(flushed.commands[0].data, 2) == ref.ZERO_FIELD
    model.write(WINDOW, packet(0x05, 0), FULL)
    assert opcodes(model.write(0x44 << 6, 0, FULL)) == [ref.OP_READ, ref.OP_WRITEX]


# ============================================================================
# Response order
# ============================================================================
def test_b_order():
    assert ref.b_order_violations([1, 2, 3], [1, 2]) == []
    assert ref.b_order_violations([1, 2, 3], [2, 1]) != []


def test_r_order():
    accepted = [
        ref.ReadRecord(0, 5, True),
        ref.ReadRecord(1, 6, False),
        ref.ReadRecord(2, 5, False),
        ref.ReadRecord(3, 7, True),
    ]
    assert ref.r_order_violations(accepted, [1, 0, 2, 3]) == []
    assert ref.r_order_violations(accepted, [0, 1, 3, 2]) == []
    assert ref.r_order_violations(accepted, [2, 0, 1, 3]) != []
    assert ref.r_order_violations(accepted, [3, 0, 1, 2]) != []
    assert ref.r_order_violations(accepted, [0, 0]) != []


def test_r_order_burst():
    accepted = [
        ref.ReadRecord(0, 5, True),
        ref.ReadRecord(1, 6, False, True),
        ref.ReadRecord(2, 7, True),
        ref.ReadRecord(3, 8, False),
    ]
    assert ref.r_order_violations(accepted, [3, 0, 1, 2]) == []
    assert ref.r_order_violations(accepted, [1, 0, 2, 3]) != []
    assert ref.r_order_violations(accepted, [0, 2, 1, 3]) != []


def test_r_order_waited():
    accepted = [
        ref.ReadRecord(0, 5, True),
        ref.ReadRecord(1, 6, False),
        ref.ReadRecord(2, 6, False, waited=True),
        ref.ReadRecord(3, 7, True),
    ]
    assert ref.r_order_violations(accepted, [1, 0, 2, 3]) == []
    assert ref.r_order_violations(accepted, [1, 2, 0, 3]) != []
    assert ref.r_order_violations(accepted, [1, 0, 3, 2]) != []


# ============================================================================
# Vector file
# ============================================================================
def test_vector_file_is_current():
    committed = (ROOT / "tests" / "cases" / "hsiao_vectors.hex").read_text()
    vectors = gen_vectors.build_vectors()
    assert committed == gen_vectors.render(vectors)
    assert len(vectors) == 300
    assert {entry["outcome"] for entry in vectors} == {0, 1, 2, 3, 4}
    assert all(len(gen_vectors.format_vector(entry)) == 407 for entry in vectors)
