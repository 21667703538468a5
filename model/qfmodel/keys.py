OPS = {"off": 0, "==": 1, "!=": 2, "<": 3, ">": 4, "<=": 5, ">=": 6}
OP_NAMES = {code: name for name, code in OPS.items()}

TYPES = {"string": 0, "decimal": 1, "date": 2, "int32": 3, "int64": 4,
         "decimal64": 5, "date32": 6}
TYPE_NAMES = {code: name for name, code in TYPES.items()}

TYPE_STRING = 0
TYPE_DECIMAL = 1
TYPE_DATE = 2
TYPE_INT32 = 3
TYPE_INT64 = 4
TYPE_DECIMAL64 = 5
TYPE_DATE32 = 6

ERR_DECIMAL_SHAPE = 6
ERR_DECIMAL_DIGITS = 7
ERR_DATE = 8

MASK64 = (1 << 64) - 1
SIGN64 = 1 << 63
NINES15 = 999999999999999


class Malformed(Exception):
    def __init__(self, code, reason=""):
        super().__init__(code, reason)
        self.code = code
        self.reason = reason


def bcd(value, digits):
    key = 0
    for digit in str(value).rjust(digits, "0"):
        key = (key << 4) | int(digit)
    return key


def decimal_parts(field, scale):
    # Counts every digit as written, so leading zeros count as integer digits and
    # trailing zeros as fraction digits. A shape error wins over a digit-count error
    # because the field is judged once, at its end.
    text = bytes(field)
    pos = 0
    negative = False
    if text[:1] in (b"+", b"-"):
        negative = text[:1] == b"-"
        pos = 1
    start = pos
    while pos < len(text) and 0x30 <= text[pos] <= 0x39:
        pos += 1
    integer = text[start:pos]
    fraction = b""
    if pos < len(text) and text[pos] == 0x2E:
        pos += 1
        start = pos
        while pos < len(text) and 0x30 <= text[pos] <= 0x39:
            pos += 1
        fraction = text[start:pos]
    if pos != len(text) or not (integer or fraction):
        raise Malformed(ERR_DECIMAL_SHAPE, "bad character or shape")
    if len(fraction) > scale or len(integer) + scale > 15:
        raise Malformed(ERR_DECIMAL_DIGITS, "too many digits")
    magnitude = int(integer or b"0") * 10 ** scale
    if fraction:
        magnitude += int(fraction) * 10 ** (scale - len(fraction))
    return negative, magnitude


def decimal_key(field, scale):
    negative, magnitude = decimal_parts(field, scale)
    if negative and magnitude:
        return (0x7 << 60) | bcd(NINES15 - magnitude, 15)
    return (0x8 << 60) | bcd(magnitude, 15)


def days_in_month(year, month):
    if month == 2:
        leap = year % 4 == 0 and (year % 100 != 0 or year % 400 == 0)
        return 29 if leap else 28
    return 30 if month in (4, 6, 9, 11) else 31


def date_key(field):
    text = bytes(field)
    digits = (0, 1, 2, 3, 5, 6, 8, 9)
    if len(text) != 10 or text[4] != 0x2D or text[7] != 0x2D:
        raise Malformed(ERR_DATE, "not YYYY-MM-DD")
    if not all(0x30 <= text[i] <= 0x39 for i in digits):
        raise Malformed(ERR_DATE, "not YYYY-MM-DD")
    year, month, day = int(text[0:4]), int(text[5:7]), int(text[8:10])
    if not 1 <= month <= 12 or not 1 <= day <= days_in_month(year, month):
        raise Malformed(ERR_DATE, "no such date")
    return int(text[0:4] + text[5:7] + text[8:10], 16)


def signed_key(value):
    return (value & MASK64) ^ SIGN64


def int_key_from_bytes(raw):
    return signed_key(int.from_bytes(raw, "little", signed=True))


def compare(op, left, right):
    if op == 1:
        return left == right
    if op == 2:
        return left != right
    if op == 3:
        return left < right
    if op == 4:
        return left > right
    if op == 5:
        return left <= right
    if op == 6:
        return left >= right
    return False


def slot_result(slot, value):
    if slot.op == 0 or value is None:
        return False
    if slot.type == TYPE_STRING:
        return compare(slot.op, bytes(value), slot.string_constant())
    return compare(slot.op, value, slot.key)


def truth_lookup(truth, results):
    vector = 0
    for index, result in enumerate(results):
        if result:
            vector |= 1 << index
    return bool((truth >> vector) & 1)


def constant_key(type_code, text, scale=0):
    if type_code == TYPE_DECIMAL:
        return decimal_key(str(text).encode(), scale)
    if type_code == TYPE_DATE:
        return date_key(str(text).encode())
    if type_code in (TYPE_INT32, TYPE_DATE32):
        value = int(text)
        if not -(1 << 31) <= value < (1 << 31):
            raise ValueError("constant %s out of 32-bit range" % text)
        return signed_key(value)
    if type_code in (TYPE_INT64, TYPE_DECIMAL64):
        value = int(text)
        if not -(1 << 63) <= value < (1 << 63):
            raise ValueError("constant %s out of 64-bit range" % text)
        return signed_key(value)
    return 0
