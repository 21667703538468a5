"""Byte-serial reference of the delimited text rules and the text keys, used by the
text_fe unit testbench."""

import re

OPS = {
    1: lambda c: c == 0,
    2: lambda c: c != 0,
    3: lambda c: c < 0,
    4: lambda c: c > 0,
    5: lambda c: c <= 0,
    6: lambda c: c >= 0,
}

DECIMAL_RE = re.compile(rb'([+-]?)([0-9]*)(?:\.([0-9]*))?')
DATE_RE = re.compile(rb'([0-9]{4})-([0-9]{2})-([0-9]{2})')


class Malformed(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


def bcd(value, digits):
    return int(str(value).zfill(digits), 16)


def decimal_key(raw, scale):
    m = DECIMAL_RE.fullmatch(raw)
    if m is None:
        raise Malformed(6)
    whole = m.group(2)
    frac = m.group(3) or b''
    if len(whole) + len(frac) == 0:
        raise Malformed(6)
    if len(whole) + scale > 15 or len(frac) > scale:
        raise Malformed(7)
    mag = int((whole + frac.ljust(scale, b'0')) or b'0')
    if m.group(1) == b'-' and mag != 0:
        return (0x7 << 60) | bcd(999999999999999 - mag, 15)
    return (0x8 << 60) | bcd(mag, 15)


def month_days(year, month):
    if month == 2:
        leap = year % 4 == 0 and (year % 100 != 0 or year % 400 == 0)
        return 29 if leap else 28
    return 30 if month in (4, 6, 9, 11) else 31


def date_key(raw):
    m = DATE_RE.fullmatch(raw)
    if m is None:
        raise Malformed(8)
    year, month, day = (int(g) for g in m.groups())
    if not 1 <= month <= 12 or not 1 <= day <= month_days(year, month):
        raise Malformed(8)
    return int(raw[0:4] + raw[5:7] + raw[8:10], 16)


def first_error(codes):
    """On one byte a quote error comes first, then the key errors in slot order, then too
    many fields, then the row length."""
    for group in ((1, 2, 3), (6, 7, 8), (5,), (4,)):
        for code in codes:
            if code in group:
                return code
    return 0


def sign(a, b):
    return (a > b) - (a < b)


class Slot:
    def __init__(self, column=0, op=0, kind=0, scale=0, key=0, text=b''):
        self.column = column
        self.op = op
        self.kind = kind
        self.scale = scale
        self.key = key
        self.text = text

    def enabled(self):
        return self.op in OPS and self.kind in (0, 1, 2)

    def words(self):
        head = self.column | (self.op << 8) | (self.kind << 16)
        if self.kind == 0:
            head |= len(self.text) << 24
        else:
            head |= self.scale << 24
        text = self.text.ljust(32, b'\0')
        out = [head, self.key]
        for w in range(4):
            out.append(int.from_bytes(text[8 * w:8 * w + 8], 'little'))
        return out


class Task:
    def __init__(self, sep=b',', term=b'\n', quote=b'"', quoting=True, slots=None):
        self.sep = sep[0]
        self.term = term[0]
        self.quote = quote[0]
        self.quoting = quoting
        self.slots = slots or [Slot() for _ in range(8)]

    def words(self):
        first = (self.sep << 16) | (self.term << 24) | (self.quote << 32)
        if self.quoting:
            first |= 1 << 40
        out = [first] + [0] * 7
        for slot in self.slots:
            out += slot.words()
        return out

    def unquote(self, raw):
        q = bytes([self.quote])
        if self.quoting and raw[:1] == q:
            return raw[1:-1].replace(q + q, q)
        return raw

    def key_errors(self, index, raw):
        codes = []
        if not raw:
            return codes
        for slot in self.slots:
            if not slot.enabled() or slot.column != index:
                continue
            try:
                if slot.kind == 1:
                    if self.quoting and raw[:1] == bytes([self.quote]):
                        raise Malformed(6)
                    decimal_key(raw, slot.scale)
                elif slot.kind == 2:
                    date_key(raw)
            except Malformed as err:
                codes.append(err.code)
        return codes

    def slot_result(self, slot, fields):
        if not slot.enabled() or slot.column >= len(fields):
            return 0
        raw = fields[slot.column]
        if slot.kind == 0:
            c = sign(self.unquote(raw), slot.text)
        else:
            if not raw:
                return 0
            value = decimal_key(raw, slot.scale) if slot.kind == 1 else date_key(raw)
            c = sign(value, slot.key)
        return 1 if OPS[slot.op](c) else 0

    def row_pred(self, fields):
        pred = 0
        for s, slot in enumerate(self.slots):
            pred |= self.slot_result(slot, fields) << s
        return pred

    def run(self, data):
        """Return per-byte field index, separator and terminator flags, the row ends as
        (position, predicate byte) and the error as (code, position) or None. A row end
        at position len(data) is the virtual terminator."""
        field = []
        seps = []
        terms = []
        rows = []
        fields = []
        cur = bytearray()
        state = 'start'
        index = 0
        row_len = 0
        for pos, b in enumerate(data):
            row_len += 1
            codes = []
            if row_len > 1024:
                codes.append(4)
            is_sep = False
            is_term = False
            if state == 'quoted':
                if b == self.quote:
                    state = 'closed'
                cur.append(b)
            elif state == 'closed':
                if b == self.quote:
                    state = 'quoted'
                    cur.append(b)
                elif b == self.sep:
                    is_sep = True
                elif b == self.term:
                    is_term = True
                else:
                    codes.append(2)
                    cur.append(b)
            else:
                if b == self.sep:
                    is_sep = True
                elif b == self.term:
                    is_term = True
                elif self.quoting and b == self.quote:
                    if state == 'start':
                        state = 'quoted'
                    else:
                        codes.append(1)
                    cur.append(b)
                else:
                    state = 'plain'
                    cur.append(b)
            field.append(index)
            seps.append(is_sep)
            terms.append(is_term)
            if is_sep or is_term:
                if is_sep and index == 63:
                    codes.append(5)
                codes += self.key_errors(index, bytes(cur))
            if codes:
                return field, seps, terms, rows, (first_error(codes), pos)
            if is_sep:
                fields.append(bytes(cur))
                cur = bytearray()
                index += 1
                state = 'start'
            elif is_term:
                fields.append(bytes(cur))
                rows.append((pos, self.row_pred(fields)))
                fields = []
                cur = bytearray()
                index = 0
                state = 'start'
                row_len = 0
        if row_len > 0:
            codes = []
            if state == 'quoted':
                codes.append(3)
            if row_len + 1 > 1024:
                codes.append(4)
            codes += self.key_errors(index, bytes(cur))
            if codes:
                return field, seps, terms, rows, (first_error(codes), len(data))
            fields.append(bytes(cur))
            rows.append((len(data), self.row_pred(fields)))
        return field, seps, terms, rows, None
