from qfmodel.keys import (TYPE_DATE, TYPE_DECIMAL, TYPE_STRING, Malformed,
                          date_key, decimal_key, slot_result, truth_lookup)

ROW_LIMIT = 1024
FIELD_LIMIT = 64

ERR_QUOTE_IN_UNQUOTED = 1
ERR_AFTER_CLOSING_QUOTE = 2
ERR_END_IN_QUOTES = 3
ERR_ROW_TOO_LONG = 4
ERR_TOO_MANY_FIELDS = 5
ERR_DECIMAL_SHAPE = 6

# field states
START = 0
UNQUOTED = 1
IN_QUOTES = 2
AFTER_QUOTE = 3


class Field:
    __slots__ = ("start", "end", "quoted")

    def __init__(self, start, end, quoted):
        self.start = start
        self.end = end
        self.quoted = quoted


class TextResult:
    def __init__(self):
        self.rows = []
        self.rows_seen = 0
        self.rows_matched = 0
        self.error = 0
        self.error_offset = None


def unquote(raw, quote):
    doubled = bytes([quote, quote])
    return raw[1:-1].replace(doubled, bytes([quote]))


class TextTask:
    def __init__(self, desc):
        self.desc = desc
        self.sep = desc.separator
        self.term = desc.terminator
        self.quote = desc.quote
        self.quoting = desc.quoting
        self.checked = {}
        for slot in desc.slots:
            if slot.op and slot.type in (TYPE_DECIMAL, TYPE_DATE):
                self.checked.setdefault(slot.column, []).append(slot)
        self.columns = desc.projected_columns()

    def field_error(self, data, index, field):
        slots = self.checked.get(index)
        if not slots or field.end == field.start:
            return 0
        raw = data[field.start:field.end]
        for slot in slots:
            try:
                if slot.type == TYPE_DECIMAL:
                    if field.quoted:
                        raise Malformed(ERR_DECIMAL_SHAPE, "quoted decimal")
                    decimal_key(raw, slot.scale)
                else:
                    date_key(raw)
            except Malformed as error:
                return error.code
        return 0

    def parse(self, data):
        # Errors on one byte are ordered: the closed field's key error or the quote
        # error, then too many fields, then row length. Bytes past an error are never
        # inspected.
        data = bytes(data)
        rows = []
        fields = []
        row_start = 0
        field_start = 0
        state = START
        quoted = False

        for offset, byte in enumerate(data):
            position = offset - row_start
            error = 0
            closes = False

            if state == IN_QUOTES:
                if byte == self.quote:
                    state = AFTER_QUOTE
            elif state == AFTER_QUOTE:
                if byte == self.quote:
                    state = IN_QUOTES
                elif byte == self.sep or byte == self.term:
                    closes = True
                else:
                    error = ERR_AFTER_CLOSING_QUOTE
            elif byte == self.sep or byte == self.term:
                closes = True
            elif self.quoting and byte == self.quote:
                if state == START:
                    state = IN_QUOTES
                    quoted = True
                else:
                    error = ERR_QUOTE_IN_UNQUOTED
            else:
                state = UNQUOTED

            if closes:
                field = Field(field_start, offset, quoted)
                error = self.field_error(data, len(fields), field)
                fields.append(field)
                if not error and byte == self.sep and len(fields) == FIELD_LIMIT:
                    error = ERR_TOO_MANY_FIELDS
            if not error and position >= ROW_LIMIT:
                error = ERR_ROW_TOO_LONG
            if error:
                return rows, error, offset

            if closes:
                field_start = offset + 1
                state = START
                quoted = False
                if byte == self.term:
                    rows.append(fields)
                    fields = []
                    row_start = offset + 1

        # final unterminated row gets a virtual terminator at the end of the data
        end = len(data)
        if end > row_start:
            if state == IN_QUOTES:
                return rows, ERR_END_IN_QUOTES, end
            field = Field(field_start, end, quoted)
            error = self.field_error(data, len(fields), field)
            if not error and end - row_start >= ROW_LIMIT:
                error = ERR_ROW_TOO_LONG
            if error:
                return rows, error, end
            fields.append(field)
            rows.append(fields)
        return rows, 0, None

    def value(self, data, fields, slot):
        if slot.column >= len(fields):
            return None
        field = fields[slot.column]
        raw = data[field.start:field.end]
        if slot.type == TYPE_STRING:
            return unquote(raw, self.quote) if field.quoted else raw
        if not raw:
            return None
        if slot.type == TYPE_DECIMAL:
            return decimal_key(raw, slot.scale)
        return date_key(raw)

    def matches(self, data, fields):
        results = [slot_result(slot, self.value(data, fields, slot) if slot.op else None)
                   for slot in self.desc.slots]
        return truth_lookup(self.desc.truth, results)

    def project(self, data, fields):
        parts = []
        for column in self.columns:
            if column < len(fields):
                field = fields[column]
                parts.append(data[field.start:field.end])
            else:
                parts.append(b"")
        return bytes([self.sep]).join(parts) + bytes([self.term])

    def run(self, data):
        data = bytes(data)
        result = TextResult()
        rows, result.error, result.error_offset = self.parse(data)
        result.rows_seen = len(rows)
        for fields in rows:
            if self.matches(data, fields):
                result.rows.append(self.project(data, fields))
        result.rows_matched = len(result.rows)
        return result


def run_text(desc, data):
    return TextTask(desc).run(data)
