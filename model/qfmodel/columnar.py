from qfmodel.keys import (TYPE_DATE32, TYPE_DECIMAL64, TYPE_INT32, TYPE_INT64,
                          TYPE_STRING, int_key_from_bytes, slot_result,
                          truth_lookup)

MAGIC = b"RQCF"
VERSION = 1
GROUP_LIMIT = 4096

COL_INT32 = 0
COL_INT64 = 1
COL_DATE32 = 2
COL_DECIMAL64 = 3
COL_STRING = 4
COLUMN_TYPES = {"int32": COL_INT32, "int64": COL_INT64, "date32": COL_DATE32,
                "decimal64": COL_DECIMAL64, "string": COL_STRING}
VALUE_BYTES = {COL_INT32: 4, COL_INT64: 8, COL_DATE32: 4, COL_DECIMAL64: 8}

# slot type that each column type answers to
SLOT_TYPE = {COL_INT32: TYPE_INT32, COL_INT64: TYPE_INT64, COL_DATE32: TYPE_DATE32,
             COL_DECIMAL64: TYPE_DECIMAL64, COL_STRING: TYPE_STRING}

ERR_HEADER = 9
ERR_GROUP_LENGTH = 10
ERR_COLUMN_LENGTHS = 11
ERR_STRING_OVERRUN = 12
ERR_TYPE_MISMATCH = 13
ERR_COLUMN_ABSENT = 14
ERR_NOT_SUPPORTED = 15


def pad4(count):
    return (count + 3) & ~3


def u16(data, offset):
    return data[offset] | (data[offset + 1] << 8)


class ColumnarResult:
    def __init__(self):
        self.rows = []
        self.rows_seen = 0
        self.rows_matched = 0
        self.groups = 0
        self.error = 0
        self.error_offset = None


class ColumnarError(Exception):
    def __init__(self, code, offset, reason):
        super().__init__(code, offset, reason)
        self.code = code
        self.offset = offset
        self.reason = reason


def parse_header(data):
    if len(data) < 8 or data[0:4] != MAGIC:
        raise ColumnarError(ERR_HEADER, 0, "magic")
    if data[4] != VERSION:
        raise ColumnarError(ERR_HEADER, 4, "version %d" % data[4])
    ncols = data[5]
    if not 1 <= ncols <= 64:
        raise ColumnarError(ERR_HEADER, 5, "ncols %d" % ncols)
    length = 8 + pad4(ncols)
    if len(data) < length:
        raise ColumnarError(ERR_HEADER, len(data), "header cut short")
    types = list(data[8:8 + ncols])
    for index, type_code in enumerate(types):
        if type_code > COL_STRING:
            raise ColumnarError(ERR_HEADER, 8 + index, "type byte %d" % type_code)
    return types, length


def check_slots(desc, types):
    # enabled slots in slot order, then the projection
    for index, slot in enumerate(desc.slots):
        if not slot.op:
            continue
        if slot.column >= len(types):
            raise ColumnarError(ERR_COLUMN_ABSENT, None, "slot %d column %d" % (index, slot.column))
        if SLOT_TYPE[types[slot.column]] != slot.type:
            raise ColumnarError(ERR_TYPE_MISMATCH, None, "slot %d type %d" % (index, slot.type))
    for column in desc.projected_columns():
        if column >= len(types):
            raise ColumnarError(ERR_COLUMN_ABSENT, None, "projected column %d" % column)


def parse_group(data, start, types):
    ncols = len(types)
    meta = 4 + pad4(2 * ncols)
    if len(data) - start < 4:
        raise ColumnarError(ERR_GROUP_LENGTH, start, "group header cut short")
    length = u16(data, start)
    count = u16(data, start + 2)
    if length % 4 or length > GROUP_LIMIT or length < meta or count == 0:
        raise ColumnarError(ERR_GROUP_LENGTH, start,
                            "group length %d, row count %d" % (length, count))
    if len(data) - start < meta:
        raise ColumnarError(ERR_GROUP_LENGTH, start, "metadata cut short")

    # metadata against the group length
    lengths = [u16(data, start + 4 + 2 * column) for column in range(ncols)]
    for column, type_code in enumerate(types):
        if type_code == COL_STRING:
            if lengths[column] % 4:
                raise ColumnarError(ERR_COLUMN_LENGTHS, start,
                                    "string column %d length %d" % (column, lengths[column]))
        elif lengths[column] != count * VALUE_BYTES[type_code]:
            raise ColumnarError(ERR_COLUMN_LENGTHS, start,
                                "column %d length %d for %d rows" % (column, lengths[column], count))
    if sum(lengths) + meta != length:
        raise ColumnarError(ERR_COLUMN_LENGTHS, start,
                            "lengths sum to %d, group length %d" % (sum(lengths) + meta, length))
    if len(data) - start < length:
        raise ColumnarError(ERR_GROUP_LENGTH, start, "group cut short by the end of the task")

    # column values
    columns = []
    offset = start + meta
    for column, type_code in enumerate(types):
        end = offset + lengths[column]
        values = []
        if type_code == COL_STRING:
            position = offset
            for _ in range(count):
                if end - position < 2:
                    raise ColumnarError(ERR_STRING_OVERRUN, start, "column %d" % column)
                size = u16(data, position)
                stored = pad4(2 + size)
                if position + stored > end:
                    raise ColumnarError(ERR_STRING_OVERRUN, start, "column %d" % column)
                values.append(data[position:position + stored])
                position += stored
            if position != end:
                raise ColumnarError(ERR_STRING_OVERRUN, start,
                                    "column %d has %d bytes left" % (column, end - position))
        else:
            size = VALUE_BYTES[type_code]
            values = [data[offset + size * row:offset + size * (row + 1)] for row in range(count)]
        columns.append(values)
        offset = end
    rows = [[columns[column][row] for column in range(ncols)] for row in range(count)]
    return rows, length


def slot_value(slot, stored):
    if slot.type == TYPE_STRING:
        size = u16(stored, 0)
        return bytes(stored[2:2 + size])
    return int_key_from_bytes(stored)


class ColumnarTask:
    def __init__(self, desc):
        self.desc = desc
        self.columns = desc.projected_columns()

    def matches(self, values):
        results = []
        for slot in self.desc.slots:
            value = slot_value(slot, values[slot.column]) if slot.op else None
            results.append(slot_result(slot, value))
        return truth_lookup(self.desc.truth, results)

    def project(self, values):
        return b"".join(bytes(values[column]) for column in self.columns)

    def run(self, data):
        # A malformed group is dropped whole, because its rows are only evaluated
        # once the group is complete. Rows of earlier groups are kept.
        data = bytes(data)
        result = ColumnarResult()
        try:
            types, offset = parse_header(data)
            check_slots(self.desc, types)
            while offset < len(data):
                rows, length = parse_group(data, offset, types)
                result.groups += 1
                result.rows_seen += len(rows)
                for values in rows:
                    if self.matches(values):
                        result.rows.append(self.project(values))
                offset += length
        except ColumnarError as error:
            result.error = error.code
            result.error_offset = error.offset
        result.rows_matched = len(result.rows)
        return result


def run_columnar(desc, data):
    return ColumnarTask(desc).run(data)


def run_columnar_stub(desc, data):
    result = ColumnarResult()
    result.error = ERR_NOT_SUPPORTED
    return result


# file builder for test inputs

def encode_value(type_code, value):
    if type_code == COL_STRING:
        raw = value.encode() if isinstance(value, str) else bytes(value)
        stored = len(raw).to_bytes(2, "little") + raw
        return stored.ljust(pad4(len(stored)), b"\0")
    size = VALUE_BYTES[type_code]
    return int(value).to_bytes(size, "little", signed=True)


def encode_header(types):
    header = MAGIC + bytes([VERSION, len(types), 0, 0]) + bytes(types)
    return header.ljust(8 + pad4(len(types)), b"\0")


def encode_group(types, rows):
    ncols = len(types)
    columns = [b"".join(encode_value(types[column], row[column]) for row in rows)
               for column in range(ncols)]
    meta = b"".join(len(column).to_bytes(2, "little") for column in columns)
    meta = meta.ljust(pad4(2 * ncols), b"\0")
    length = 4 + len(meta) + sum(len(column) for column in columns)
    return (length.to_bytes(2, "little") + len(rows).to_bytes(2, "little")
            + meta + b"".join(columns))


def encode_file(types, groups):
    return encode_header(types) + b"".join(encode_group(types, rows) for rows in groups)
