import itertools
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import etc_model as model  # noqa: E402
import generate_cases  # noqa: E402


# HSIAO CODE

def test_columns_are_the_odd_weight_bytes_in_order():
    columns = model.COLUMNS
    assert len(columns) == 64
    assert len(set(columns)) == 64
    assert columns[:56] == sorted(value for value in range(256) if bin(value).count("1") == 3)
    assert columns[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]


def test_check_bits_known_answers():
    assert model.hsiao_check(0) == 0
    assert model.hsiao_check(1) == 0x07
    assert model.hsiao_check(1 << 55) == 0xE0
    assert model.hsiao_check(1 << 56) == 0x1F
    assert model.hsiao_check((1 << 64) - 1) == 0xD8
    assert model.encode_quarter(0) == 0


def test_every_single_error_is_corrected():
    generator = random.Random(5)
    for _ in range(20):
        data = generator.getrandbits(128)
        codeword = model.encode_quarter(data)
        for bit in range(144):
            value, corrected, uncorrectable = model.decode_quarter(codeword ^ (1 << bit))
            assert (value, corrected, uncorrectable) == (data, True, False)


def test_every_double_error_in_a_half_is_detected():
    generator = random.Random(6)
    for half in range(2):
        data = generator.getrandbits(128)
        codeword = model.encode_quarter(data)
        for first, second in itertools.combinations(range(72), 2):
            mask = (1 << (72 * half + first)) | (1 << (72 * half + second))
            _, corrected, uncorrectable = model.decode_quarter(codeword ^ mask)
            assert uncorrectable and not corrected


def test_one_error_in_each_half_is_corrected():
    data = random.Random(7).getrandbits(128)
    codeword = model.encode_quarter(data)
    assert model.decode_quarter(codeword ^ (1 << 3) ^ (1 << 100)) == (data, True, False)


def test_codeword_layout():
    data = (0xA5 << 64) | 0x3
    codeword = model.encode_quarter(data)
    assert codeword & ((1 << 64) - 1) == 0x3
    assert (codeword >> 64) & 0xFF == model.hsiao_check(0x3)
    assert (codeword >> 72) & ((1 << 64) - 1) == 0xA5
    assert codeword >> 136 == model.hsiao_check(0xA5)


# ADDRESS MAP

# Fields of local address 0x2BCDE (subarray, column, row, row group) for each subarray width
FIELDS_OF_0X2BCDE = {
    4: (0xE, 0x5, 0x579, 0x2B),
    5: (0x1E, 0x6, 0x2BC, 0x15),
    6: (0x1E, 0x3, 0x15E, 0x5),
}


def test_sizes_follow_the_package():
    assert 16 <= model.SUBARRAYS <= 48
    assert 1 << (model.SUBARRAY_BITS - 1) < model.SUBARRAYS <= 1 << model.SUBARRAY_BITS
    assert model.ADDRESS_BITS == 15 + model.SUBARRAY_BITS
    assert model.ROW_GROUPS == (128 if model.SUBARRAYS <= 32 else 64)


def test_deadline_limit():
    limits = {16: 448, 24: 432, 32: 432, 48: 912}
    rounded = (500 if model.SUBARRAYS <= 32 else 1000) - 31 - (model.SUBARRAYS - 1)
    assert model.DEADLINE_LIMIT == rounded // 16 * 16
    if model.SUBARRAYS in limits:
        assert model.DEADLINE_LIMIT == limits[model.SUBARRAYS]
    assert model.DEADLINE_LIMIT + 31 + model.SUBARRAYS - 1 <= model.REFRESH_INTERVAL


def test_package_parse(tmp_path):
    package = tmp_path / "etc_pkg.sv"
    package.write_text("package etc_pkg;\n  localparam int SUBARRAYS = 24;  // note\nendpackage\n")
    assert model.package_subarrays(package) == 24
    package.write_text("package etc_pkg;\nendpackage\n")
    with pytest.raises(RuntimeError):
        model.package_subarrays(package)


def test_sixteen_byte_interleave():
    quarters = model.quarter_addresses(0x2BCDE, model.INTERLEAVE_16)
    assert [quarter.channel for quarter in quarters] == [0, 1, 2, 3]
    assert all(quarter.local == 0x2BCDE for quarter in quarters)
    first = quarters[0]
    fields = (first.subarray, first.column, first.row, first.row_group)
    assert fields == FIELDS_OF_0X2BCDE[model.SUBARRAY_BITS]


def test_vector_address_inverts_the_fields():
    address = model.vector_address(0x579, 5, model.SUBARRAYS - 1)
    quarter = model.quarter_addresses(address, model.INTERLEAVE_16)[0]
    assert (quarter.row, quarter.column, quarter.subarray) == (0x579, 5, model.SUBARRAYS - 1)


def test_sixty_four_byte_interleave():
    quarters = model.quarter_addresses(0x2BCDE, model.INTERLEAVE_64)
    assert {quarter.channel for quarter in quarters} == {2}
    assert [quarter.local for quarter in quarters] == [0x2BCDC, 0x2BCDD, 0x2BCDE, 0x2BCDF]
    assert len({quarter.subarray for quarter in quarters}) == 4


# REQUEST ORDER AND DATA

def test_read_after_write_and_write_after_write():
    tile = model.Tile()
    assert tile.request(False, 77) == model.Response(False, 0)
    assert tile.request(True, 77, 0x1234) == model.Response(False, 0)
    assert tile.request(True, 77, 0x5678 << 300) == model.Response(False, 0)
    assert tile.request(False, 77) == model.Response(False, 0x5678 << 300)
    assert tile.request(False, 78) == model.Response(False, 0)


def test_interleave_change_moves_quarters():
    tile = model.Tile()
    data = random.Random(8).getrandbits(512)
    tile.request(True, 4, data)
    tile.register_write(model.CTRL, 1)
    read = tile.request(False, 4).data
    assert read == model.quarter_of(data, 0)
    tile.register_write(model.CTRL, 0)
    assert tile.request(False, 4).data == data


def test_write_to_a_down_lane():
    tile = model.Tile()
    old = random.Random(9).getrandbits(512)
    new = random.Random(10).getrandbits(512)
    tile.request(True, 12, old)
    tile.lane_up[2] = False
    assert tile.request(True, 12, new) == model.Response(True, None)
    assert tile.request(False, 12) == model.Response(True, None)
    tile.lane_up[2] = True
    mask = ((1 << 128) - 1) << 256
    assert tile.request(False, 12).data == (new & ~mask) | (old & mask)


def test_lane_fault_acts_as_a_lane_reset():
    generator = random.Random(11)
    old = generator.getrandbits(512)
    new = generator.getrandbits(512)
    faulted = model.Tile()
    reset = model.Tile()
    for tile in (faulted, reset):
        tile.request(True, 40, old)
    assert faulted.lane_fault(1, model.OVERFLOW)
    reset.lane_reset(1)
    reset.lane_release(1)
    for tile in (faulted, reset):
        assert tile.status() & 0xF == 0b1101
        assert tile.request(False, 40) == model.Response(True, None)
        assert tile.request(True, 40, new) == model.Response(True, None)
    faulted.fault_reset_done(1)
    for tile in (faulted, reset):
        assert tile.request(False, 40).error
        tile.lane_drained(1)
        assert tile.status() & 0xF == 0xF
    mask = ((1 << 128) - 1) << 128
    expected = (new & ~mask) | (old & mask)
    assert faulted.request(False, 40) == reset.request(False, 40) == model.Response(False, expected)
    assert faulted.registers[model.STICKY] == 1 << (model.STICKY_OVERFLOW + 1)
    assert reset.registers[model.STICKY] == 0


def test_lane_fault_reports():
    tile = model.Tile()
    assert tile.lane_fault(2, model.DISAGREEMENT)
    assert tile.registers[model.STICKY] == 1 << (model.STICKY_UNDERFLOW + 2)
    tile.register_write(model.STICKY, 0xFF)

    # Held down: a further event is not reported, and no beat counts as underflow
    assert not tile.lane_fault(2, model.OVERFLOW)
    tile.unsolicited_beat(2)
    assert tile.registers[model.STICKY] == 0

    # Draining: an event is reported and holds the lane again
    tile.fault_reset_done(2)
    assert tile.lane_state[2] == model.LANE_DRAINING
    tile.unsolicited_beat(2)
    assert tile.registers[model.STICKY] == 0
    assert tile.lane_fault(2, model.WRITER_CHECK)
    assert tile.registers[model.STICKY] == 1 << (model.STICKY_OVERFLOW + 2)
    tile.lane_drained(2)
    assert not tile.lane_up[2]
    tile.fault_reset_done(2)
    tile.lane_drained(2)
    assert tile.lane_up[2]
    tile.unsolicited_beat(2)
    assert tile.registers[model.STICKY] >> model.STICKY_UNDERFLOW & 0xF == 0b0100
    with pytest.raises(ValueError):
        tile.lane_fault(0, "glitch")


def test_lane_fault_in_a_lane_reset():
    tile = model.Tile()
    tile.lane_reset(3)
    assert not tile.lane_fault(3, model.OVERFLOW)
    tile.lane_release(3)
    tile.lane_drained(3)
    assert tile.lane_up[3] and tile.registers[model.STICKY] == 0

    # A fault whose reset sequence outlasts the lane reset keeps the lane down until it ends
    assert tile.lane_fault(3, model.OVERFLOW)
    tile.lane_reset(3)
    tile.lane_release(3)
    tile.lane_drained(3)
    assert not tile.lane_up[3]
    tile.fault_reset_done(3)
    tile.lane_drained(3)
    assert tile.lane_up[3]


def test_ecc_errors_on_the_read_path():
    tile = model.Tile()
    tile.request(True, 5, 0xFF)
    tile.flip(1, 5, 1 << 80)
    assert tile.request(False, 5) == model.Response(False, 0xFF)
    assert tile.registers[model.STICKY] == 1 << (model.STICKY_CORRECTED + 1)
    tile.flip(3, 5, 0b101 << 72)
    assert tile.request(False, 5).error
    assert tile.registers[model.STICKY] >> model.STICKY_UNCORRECTED & 0xF == 0b1000


def test_subarray_outside_the_size_completes_with_error():
    size = model.SUBARRAYS - 1
    tile = model.Tile(subarrays=size)
    assert tile.request(True, size - 1, 1) == model.Response(False, 0)
    assert tile.request(True, size, 1).error
    assert tile.request(False, size).error


# REGISTERS

def test_register_reset_values_and_masks():
    tile = model.Tile()
    expected = {0x000: 0, 0x004: 10, 0x008: 1, 0x00C: 20, 0x010: model.DEADLINE_LIMIT, 0x014: 2, 0x01C: 0}
    for address, value in expected.items():
        assert tile.register_read(address) == (value, model.OKAY)
    assert tile.register_write(model.TRC, 0xFFFFFFFF) == model.OKAY
    assert tile.register_read(model.TRC) == (31, model.OKAY)


def test_register_strobes_w1c_and_errors():
    tile = model.Tile()
    tile.register_write(model.REF_DEADLINE, 0x3FF, strobe=0b0001)
    assert tile.register_read(model.REF_DEADLINE)[0] == 0x1FF
    tile.registers[model.STICKY] = 0x00F00F
    tile.register_write(model.STICKY, 0x000003)
    assert tile.register_read(model.STICKY)[0] == 0x00F00C
    tile.register_write(model.STICKY, 0x00F000, strobe=0b0001)
    assert tile.register_read(model.STICKY)[0] == 0x00F00C
    assert tile.register_read(0x02C) == (0, model.SLVERR)
    assert tile.register_write(0xFFC, 1) == model.SLVERR
    assert tile.register_read(model.SCHED_COMMIT) == (0, model.OKAY)


def test_schedule_commit_marks_the_table():
    tile = model.Tile()
    tile.register_write(model.SCHED_LO, 0x0000_00F0)
    tile.register_write(model.SCHED_HI, 0x1)
    tile.register_write(model.SCHED_COMMIT, 3)
    assert tile.schedule[3] == (1 << 32) | 0xF0 and not tile.table_loaded
    tile.register_write(model.SCHED_COMMIT, (1 << 31) | 4)
    assert tile.table_loaded


# GENERATED CASES

@pytest.mark.parametrize("name", ["hsiao_columns", "registers", "ordering", "ordering_expected",
                                  "ecc", "ecc_expected"])
def test_committed_cases_match_the_generator(tmp_path, name):
    generate_cases.write_all(tmp_path)
    committed = (ROOT / "tests" / "cases" / f"{name}.hex").read_text()
    assert (tmp_path / f"{name}.hex").read_text() == committed


def test_expected_responses_follow_requests():
    cases = generate_cases.ordering_cases(31)
    requests = [line for line in cases.records if int(line, 16) >> generate_cases.KIND_LSB == generate_cases.REQUEST]
    assert len(requests) == len(cases.responses) > 1000
