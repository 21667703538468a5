from qfmodel.descriptor import Descriptor, Slot
from qfmodel.text import run_text

ALL_TRUE = (1 << 256) - 1

OP = {"off": 0, "==": 1, "!=": 2, "<": 3, ">": 4, "<=": 5, ">=": 6}
TYPE = {"string": 0, "decimal": 1, "date": 2, "int32": 3, "int64": 4, "decimal64": 5, "date32": 6}


def mask_of(columns):
    value = 0
    for column in columns:
        value |= 1 << column
    return value


def truth_of(function):
    value = 0
    for vector in range(256):
        bits = [(vector >> slot) & 1 for slot in range(8)]
        if function(*bits):
            value |= 1 << vector
    return value


def slot(column, op, type_name, scale=0, key=0, string=b""):
    return Slot(column=column, op=OP[op], type=TYPE[type_name], scale=scale, key=key,
                string=string)


def string_slot(column, op, constant):
    return slot(column, op, "string", scale=len(constant), string=constant)


def text_desc(project=(0,), slots=(), truth=ALL_TRUE, separator=b",", terminator=b"\n",
              quote=b'"', quoting=False):
    desc = Descriptor()
    desc.format = 0
    desc.separator = separator[0]
    desc.terminator = terminator[0]
    desc.quote = quote[0]
    desc.quoting = quoting
    desc.flags = 0
    desc.truth = truth
    desc.mask = mask_of(project)
    for index, item in enumerate(slots):
        desc.slots[index] = item
    return desc


def run(data, **options):
    return run_text(text_desc(**options), data)
