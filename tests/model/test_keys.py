import pytest

from qfmodel.keys import Malformed, compare, date_key, decimal_key, int_key_from_bytes, signed_key

from util import run, slot, string_slot, truth_of


def bcd15(value):
    return int(str(value).rjust(15, "0"), 16)


def expected_decimal(m):
    if m >= 0:
        return (0x8 << 60) | bcd15(m)
    return (0x7 << 60) | bcd15(999999999999999 - abs(m))


# decimal keys

@pytest.mark.parametrize("text, scale, m", [
    ("0", 0, 0),
    ("-0", 0, 0),
    ("+0", 2, 0),
    ("12.50", 2, 1250),
    ("12.5", 2, 1250),
    ("12", 2, 1200),
    ("-12.50", 2, -1250),
    ("-1", 0, -1),
    ("+7", 0, 7),
    ("999999999999999", 0, 999999999999999),
    ("-999999999999999", 0, -999999999999999),
    ("1234567890123.45", 2, 123456789012345),
    ("0.00000000000001", 14, 1),
    ("-0.5", 1, -5),
])
def test_decimal_key(text, scale, m):
    assert decimal_key(text.encode(), scale) == expected_decimal(m)


def test_negative_zero_equals_zero():
    assert decimal_key(b"-0", 3) == decimal_key(b"0", 3) == 0x8000000000000000


def test_decimal_extremes():
    assert decimal_key(b"-999999999999999", 0) == 0x7000000000000000
    assert decimal_key(b"999999999999999", 0) == 0x8999999999999999


@pytest.mark.parametrize("text, scale", [
    ("1.555", 2),
    ("1.5", 0),
    ("1234567890123456", 0),
    ("12345678901234", 2),
    ("1.0000000000000000", 15),
])
def test_decimal_too_many_digits(text, scale):
    with pytest.raises(Malformed) as caught:
        decimal_key(text.encode(), scale)
    assert caught.value.code == 7


@pytest.mark.parametrize("text", ["a", "1a", "--1", "+-1", "1.2.3", "+", "-", ".", " 1", "1 ",
                                  "1e3", "1,5", "0x10", "\"1\""])
def test_decimal_bad_shape(text):
    with pytest.raises(Malformed) as caught:
        decimal_key(text.encode(), 3)
    assert caught.value.code == 6


def test_decimal_order_follows_value():
    values = ["-999.99", "-12.5", "-12.25", "-1", "-0.01", "0", "0.01", "1", "12.25", "12.5",
              "999.99"]
    keys = [decimal_key(value.encode(), 2) for value in values]
    assert keys == sorted(keys)
    assert len(set(keys)) == len(keys)


# date keys

@pytest.mark.parametrize("text, key", [
    ("2024-02-29", 0x20240229),
    ("2000-02-29", 0x20000229),
    ("1999-12-31", 0x19991231),
    ("2023-01-01", 0x20230101),
    ("9999-12-31", 0x99991231),
    ("2023-04-30", 0x20230430),
])
def test_date_key(text, key):
    assert date_key(text.encode()) == key


@pytest.mark.parametrize("text", ["2023-02-29", "1900-02-29", "2100-02-29", "2023-04-31",
                                  "2023-00-10", "2023-13-01", "2023-01-00", "2023-01-32",
                                  "2023-1-01", "2023-01-1", "23-01-01", "2023/01/01",
                                  "2023-01-01 ", "20230101", "2023-0a-01", "+023-01-01"])
def test_date_malformed(text):
    with pytest.raises(Malformed) as caught:
        date_key(text.encode())
    assert caught.value.code == 8


# integer keys (columnar)

@pytest.mark.parametrize("value", [0, 1, -1, 2**31 - 1, -2**31, 2**63 - 1, -2**63])
def test_signed_key(value):
    assert signed_key(value) == ((value & (2**64 - 1)) ^ (1 << 63))


def test_int32_sign_extended():
    assert int_key_from_bytes((-2).to_bytes(4, "little", signed=True)) == 0x7FFFFFFFFFFFFFFE
    assert int_key_from_bytes((5).to_bytes(4, "little", signed=True)) == 0x8000000000000005


def test_integer_key_order():
    values = [-2**63, -2**31, -1, 0, 1, 2**31 - 1, 2**63 - 1]
    keys = [signed_key(value) for value in values]
    assert keys == sorted(keys)


# operators

@pytest.mark.parametrize("op, results", [
    (1, (False, True, False)),
    (2, (True, False, True)),
    (3, (True, False, False)),
    (4, (False, False, True)),
    (5, (True, True, False)),
    (6, (False, True, True)),
])
def test_compare(op, results):
    assert tuple(compare(op, left, 5) for left in (4, 5, 6)) == results


def test_op_off_is_false():
    assert compare(0, 5, 5) is False


@pytest.mark.parametrize("op, field, expected", [
    ("==", b"12.50", True), ("==", b"12.5", True), ("!=", b"12.50", False),
    ("<", b"12.49", True), ("<", b"-13", True), (">", b"12.51", True), (">", b"-0", False),
    ("<=", b"12.50", True), (">=", b"12.50", True), (">=", b"12.49", False),
])
def test_decimal_slot_in_rows(op, field, expected):
    constant = decimal_key(b"12.50", 2)
    result = run(field + b"\n", slots=[slot(0, op, "decimal", scale=2, key=constant)],
                 truth=truth_of(lambda s0, *rest: s0))
    assert result.error == 0
    assert result.rows == ([field + b"\n"] if expected else [])


# string ordering

@pytest.mark.parametrize("field, op, expected", [
    (b"abc", "==", True),
    (b"ab", "<", True),
    (b"ab", "==", False),
    (b"abcd", ">", True),
    (b"abcd", "==", False),
    (b"", "<", True),
    (b"abd", ">", True),
    (b"abb", "<", True),
    (b"ab\x80", ">", True),
    (b"aB", "<", True),
])
def test_string_prefix_order(field, op, expected):
    result = run(field + b"\n", slots=[string_slot(0, op, b"abc")],
                 truth=truth_of(lambda s0, *rest: s0))
    assert result.rows == ([field + b"\n"] if expected else [])


def test_string_unsigned_bytes():
    result = run(b"\x80\n\x7f\n", slots=[string_slot(0, ">", b"\x7f")],
                 truth=truth_of(lambda s0, *rest: s0))
    assert result.rows == [b"\x80\n"]


def test_empty_string_constant():
    data = b"\nx\n"
    equal = run(data, slots=[string_slot(0, "==", b"")], truth=truth_of(lambda s0, *rest: s0))
    greater = run(data, slots=[string_slot(0, ">", b"")], truth=truth_of(lambda s0, *rest: s0))
    assert equal.rows == [b"\n"]
    assert greater.rows == [b"x\n"]


def test_string_constant_of_32_bytes():
    constant = bytes(range(65, 97))
    data = constant + b"\n" + constant + b"z\n" + constant[:31] + b"\n"
    result = run(data, slots=[string_slot(0, "==", constant)],
                 truth=truth_of(lambda s0, *rest: s0))
    assert result.rows == [constant + b"\n"]
    longer = run(data, slots=[string_slot(0, ">", constant)],
                 truth=truth_of(lambda s0, *rest: s0))
    assert longer.rows == [constant + b"z\n"]


def test_string_constant_ignores_bytes_past_length():
    item = string_slot(0, "==", b"ab")
    item.string = b"abzzzz".ljust(32, b"\0")
    result = run(b"ab\nabzzzz\n", slots=[item], truth=truth_of(lambda s0, *rest: s0))
    assert result.rows == [b"ab\n"]
