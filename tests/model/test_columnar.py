import struct

import pytest

from qfmodel.columnar import run_columnar
from qfmodel.descriptor import Descriptor
from qfmodel.keys import signed_key

from util import ALL_TRUE, mask_of, slot, truth_of

INT32, INT64, DATE32, DECIMAL64, STRING = range(5)
SIZE = {INT32: 4, INT64: 8, DATE32: 4, DECIMAL64: 8}
ONLY_S0 = truth_of(lambda s0, *rest: s0)


def pad4(data):
    return data + bytes(-len(data) % 4)


def header(types, magic=b"RQCF", version=1, ncols=None):
    ncols = len(types) if ncols is None else ncols
    return pad4(magic + bytes([version, ncols]) + b"\0\0" + bytes(types))


def value_bytes(kind, value):
    if kind == STRING:
        return pad4(struct.pack("<H", len(value)) + value)
    return value.to_bytes(SIZE[kind], "little", signed=True)


def column_bytes(kind, values):
    return b"".join(value_bytes(kind, value) for value in values)


def group(types, rows, lengths=None, length=None, count=None, extra=b""):
    columns = [column_bytes(kind, [row[index] for row in rows])
               for index, kind in enumerate(types)]
    lengths = [len(column) for column in columns] if lengths is None else lengths
    meta = pad4(b"".join(struct.pack("<H", value) for value in lengths))
    body = meta + b"".join(columns) + extra
    length = 4 + len(body) if length is None else length
    count = len(rows) if count is None else count
    return struct.pack("<HH", length, count) + body


def columnar_desc(project, slots=(), truth=ALL_TRUE):
    desc = Descriptor()
    desc.format = 1
    desc.truth = truth
    desc.mask = mask_of(project)
    for index, item in enumerate(slots):
        desc.slots[index] = item
    return desc


def stored(kind, value):
    return value_bytes(kind, value)


TYPES = [INT32, STRING, INT64]
ROWS = [(1, b"one", 10), (-2, b"", -20), (3, b"three", 2**40)]


def test_projection_as_stored():
    data = header(TYPES) + group(TYPES, ROWS)
    result = run_columnar(columnar_desc((0, 1, 2)), data)
    assert result.error == 0
    assert result.rows == [stored(INT32, row[0]) + stored(STRING, row[1]) + stored(INT64, row[2])
                           for row in ROWS]


def test_projection_subset_ascending():
    data = header(TYPES) + group(TYPES, ROWS)
    result = run_columnar(columnar_desc((2, 1)), data)
    assert result.rows == [stored(STRING, row[1]) + stored(INT64, row[2]) for row in ROWS]


def test_groups_back_to_back():
    data = header(TYPES) + group(TYPES, ROWS[:1]) + group(TYPES, ROWS[1:])
    result = run_columnar(columnar_desc((0,)), data)
    assert result.error == 0
    assert result.rows == [stored(INT32, row[0]) for row in ROWS]


def test_header_padding_for_odd_column_count():
    types = [INT32, INT32, INT32]
    rows = [(1, 2, 3)]
    data = header(types) + group(types, rows)
    assert len(header(types)) == 12
    assert run_columnar(columnar_desc((2,)), data).rows == [stored(INT32, 3)]


def test_int32_predicate_signed():
    types = [INT32]
    rows = [(-5,), (0,), (7,)]
    data = header(types) + group(types, rows)
    result = run_columnar(columnar_desc((0,), [slot(0, "<", "int32", key=signed_key(0))], ONLY_S0),
                          data)
    assert result.rows == [stored(INT32, -5)]


def test_int64_and_decimal64_and_date32_predicates():
    types = [INT64, DECIMAL64, DATE32]
    rows = [(-(2**40), 1250, 0x20240229), (2**40, -1250, 0x20230101)]
    data = header(types) + group(types, rows)
    slots = [slot(0, ">", "int64", key=signed_key(0)),
             slot(1, "==", "decimal64", key=signed_key(-1250)),
             slot(2, "<", "date32", key=signed_key(0x20240101))]
    truth = truth_of(lambda s0, s1, s2, *rest: s0 and s1 and s2)
    result = run_columnar(columnar_desc((0,), slots, truth), data)
    assert result.error == 0
    assert result.rows == [stored(INT64, 2**40)]


def test_string_predicate_prefix():
    types = [STRING]
    rows = [(b"ab",), (b"abc",), (b"abcd",)]
    data = header(types) + group(types, rows)
    result = run_columnar(columnar_desc((0,), [slot(0, "<", "string", scale=3, string=b"abc")],
                                        ONLY_S0), data)
    assert result.rows == [stored(STRING, b"ab")]


def test_largest_group():
    types = [INT32]
    rows = [(index,) for index in range(1022)]
    block = group(types, rows)
    assert len(block) == 4096
    result = run_columnar(columnar_desc((0,)), header(types) + block)
    assert result.error == 0
    assert len(result.rows) == 1022


def test_group_one_word_too_long():
    types = [INT32]
    rows = [(index,) for index in range(1023)]
    block = group(types, rows)
    assert len(block) == 4100
    good = group(types, [(9,)])
    result = run_columnar(columnar_desc((0,)), header(types) + good + block)
    assert result.error == 10
    assert result.rows == [stored(INT32, 9)]


def test_largest_string_group():
    types = [STRING]
    value = b"s" * (4096 - 8 - 2)
    block = group(types, [(value,)])
    assert len(block) == 4096
    result = run_columnar(columnar_desc((0,)), header(types) + block)
    assert result.error == 0
    assert result.rows == [stored(STRING, value)]


# header errors

@pytest.mark.parametrize("data", [
    header([INT32], magic=b"RQCG"),
    header([INT32], version=0),
    header([INT32], version=2),
    pad4(b"RQCF" + bytes([1, 0]) + b"\0\0"),
    header([INT32] * 65),
    header([5]),
    header([INT32, 255]),
])
def test_header_malformed(data):
    result = run_columnar(columnar_desc((0,)), data + group([INT32], [(1,)]))
    assert result.error == 9
    assert result.rows == []


def test_header_cut_short():
    result = run_columnar(columnar_desc((0,)), b"RQCF\x01")
    assert result.error == 9


def test_64_columns_accepted():
    types = [INT32] * 64
    data = header(types) + group(types, [tuple(range(64))])
    result = run_columnar(columnar_desc((63,)), data)
    assert result.error == 0
    assert result.rows == [stored(INT32, 63)]


# group errors

def good_and(bad):
    return header([INT32]) + group([INT32], [(1,)]) + bad


def test_group_length_not_multiple_of_4():
    block = group([INT32], [(2,)], length=14, extra=b"\0\0")
    result = run_columnar(columnar_desc((0,)), good_and(block))
    assert result.error == 10
    assert result.rows == [stored(INT32, 1)]


def test_group_length_shorter_than_metadata():
    block = struct.pack("<HH", 4, 1)
    result = run_columnar(columnar_desc((0,)), good_and(block))
    assert result.error == 10


def test_group_length_zero():
    result = run_columnar(columnar_desc((0,)), good_and(struct.pack("<HH", 0, 1)))
    assert result.error == 10


def test_row_count_zero():
    block = group([INT32], [], count=0)
    result = run_columnar(columnar_desc((0,)), good_and(block))
    assert result.error == 10


def test_group_cut_short_by_end():
    block = group([INT32], [(2,), (3,)])
    result = run_columnar(columnar_desc((0,)), good_and(block[:-4]))
    assert result.error == 10
    assert result.rows == [stored(INT32, 1)]


def test_fixed_column_length_wrong():
    types = [INT32, INT32]
    rows = [(1, 2), (3, 4)]
    block = group(types, rows, lengths=[12, 4])
    result = run_columnar(columnar_desc((0,)), header(types) + block)
    assert result.error == 11


def test_lengths_do_not_sum_to_group():
    types = [INT32]
    block = group(types, [(1,)], length=16, extra=b"\0" * 4)
    result = run_columnar(columnar_desc((0,)), header(types) + block)
    assert result.error == 11


def test_string_overruns_column():
    types = [STRING]
    rows = [(b"abcdef",)]
    column = column_bytes(STRING, [b"abcdef"])
    block = group(types, rows, lengths=[len(column) - 4], length=4 + 4 + len(column) - 4)
    block = block[:4 + 4 + len(column) - 4]
    result = run_columnar(columnar_desc((0,)), header(types) + block)
    assert result.error == 12


def test_string_values_short_of_column():
    types = [STRING, INT32]
    rows = [(b"ab", 1)]
    strings = column_bytes(STRING, [b"ab"])
    meta = pad4(struct.pack("<HH", len(strings) + 4, 4))
    body = meta + strings + bytes(4) + stored(INT32, 1)
    block = struct.pack("<HH", 4 + len(body), 1) + body
    result = run_columnar(columnar_desc((0,)), header(types) + block)
    assert result.error in (11, 12)


# slot and projection checks

def test_slot_type_mismatch():
    data = header([INT32]) + group([INT32], [(1,)])
    for type_name in ("int64", "decimal64", "date32", "string"):
        result = run_columnar(columnar_desc((0,), [slot(0, "==", type_name)], ONLY_S0), data)
        assert result.error == 13
        assert result.rows == []


@pytest.mark.parametrize("kind, type_name", [(INT32, "int32"), (INT64, "int64"),
                                             (DECIMAL64, "decimal64"), (DATE32, "date32"),
                                             (STRING, "string")])
def test_slot_type_match(kind, type_name):
    value = b"x" if kind == STRING else 1
    data = header([kind]) + group([kind], [(value,)])
    result = run_columnar(columnar_desc((0,), [slot(0, "!=", type_name)], ALL_TRUE), data)
    assert result.error == 0


def test_slot_column_absent():
    data = header([INT32]) + group([INT32], [(1,)])
    result = run_columnar(columnar_desc((0,), [slot(1, "==", "int32")], ONLY_S0), data)
    assert result.error == 14


def test_projection_column_absent():
    data = header([INT32]) + group([INT32], [(1,)])
    result = run_columnar(columnar_desc((0, 1)), data)
    assert result.error == 14
    assert result.rows == []
