#!/usr/bin/env python3
"""Stimulus and expected results for the pred_check unit testbench.

Text is parsed by the reference model, which also gives the slot results of every row,
the projected rows and the datagrams. The stimulus is the annotated beat stream that the
text front end would deliver.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from qfmodel import columnar  # noqa: E402
from qfmodel.datagram import abort_datagram, build_datagrams  # noqa: E402
from qfmodel.descriptor import FORMAT_COLUMNAR, Descriptor, Slot  # noqa: E402
from qfmodel.keys import (TYPE_DECIMAL, TYPE_STRING, decimal_key, signed_key,  # noqa: E402
                          slot_result)
from qfmodel.text import TextTask  # noqa: E402

LANE = 3
STATUS_DONE = 2
STATUS_ERROR = 3
STATUS_ABORTED = 4
LINK_LOST = 16
PORT_DOWN = 18
# the lane counters are 16 bits wide and wrap
COUNT_WRAP = 1 << 16

DELIMITERS = [(",", "\n"), ("|", ";"), ("\t", "\r"), (",", "\r")]
ALPHABET = b"abcdefghijklmnopqrstuvwxyz0123456789 ._-ABCXYZ"


class Counters:
    def __init__(self):
        self.rows = 0
        self.matched = 0
        self.bytes = 0
        self.datagrams = 0
        self.errors = 0


def random_field(rng, desc, numeric):
    if numeric:
        if rng.random() < 0.15:
            return b""
        text = str(rng.randrange(0, 1000))
        if rng.random() < 0.5:
            text += "." + str(rng.randrange(0, 100)).rjust(rng.choice([1, 2]), "0")[:2]
        if rng.random() < 0.3:
            text = "-" + text
        return text.encode()
    length = rng.choice([0, 0, 1, 1, 2, 3, 4, 5, 7, 9, 12])
    if desc.quoting and rng.random() < 0.2:
        inner = bytearray()
        for _ in range(length):
            pick = rng.random()
            if pick < 0.1:
                inner += bytes([desc.quote, desc.quote])
            elif pick < 0.2:
                inner.append(desc.separator)
            elif pick < 0.25:
                inner.append(desc.terminator)
            else:
                inner.append(rng.choice(ALPHABET))
        return bytes([desc.quote]) + bytes(inner) + bytes([desc.quote])
    return bytes(rng.choice(ALPHABET) for _ in range(length))


def random_task(rng, index, shape):
    desc = Descriptor()
    sep, term = rng.choice(DELIMITERS)
    desc.separator = ord(sep)
    desc.terminator = ord(term)
    desc.quote = ord('"')
    desc.quoting = rng.random() < 0.5
    desc.port = rng.randrange(4)
    desc.dst_mac = bytes(rng.randrange(256) for _ in range(6))
    desc.dst_ip = bytes(rng.randrange(256) for _ in range(4))
    desc.dst_port = rng.randrange(65536)
    desc.src_port = rng.randrange(65536)

    numeric = rng.random() < 0.3
    slots = []
    for _ in range(8):
        if rng.random() < 0.3:
            slots.append(Slot())
            continue
        column = rng.choice([0, 0, 1, 2, 3, 5, 9])
        op = rng.randrange(7)
        if numeric and column == 0:
            key = decimal_key(str(rng.randrange(0, 1000)).encode(), 2)
            slots.append(Slot(column, op, TYPE_DECIMAL, 2, key))
        else:
            constant = random_field(rng, Descriptor(), False)[:rng.choice([0, 1, 2, 4])]
            slots.append(Slot(column, op, TYPE_STRING, len(constant), 0, constant))
    desc.slots = slots

    density = rng.choice([0.0, 0.3, 0.6, 0.9, 1.0, 1.0])
    truth = 0
    for vector in range(256):
        if rng.random() < density:
            truth |= 1 << vector
    desc.truth = truth

    choice = rng.random()
    if shape == "rate":
        mask = rng.choice([0, 1, 1])
    elif choice < 0.1:
        mask = 0
    elif choice < 0.2:
        mask = (1 << 63) | rng.getrandbits(4)
    elif choice < 0.3:
        mask = (1 << 64) - 1
    else:
        mask = rng.getrandbits(8)
    desc.mask = mask

    rows = []
    if shape == "rate":
        width = rng.choice([1, 2, 3, "mix"])
        for _ in range(rng.randrange(200, 1200)):
            size = rng.randrange(1, 4) if width == "mix" else width
            body = bytes(rng.choice(ALPHABET) for _ in range(size - 1))
            rows.append(body + bytes([desc.terminator]))
    else:
        count = rng.choice([0, 1, 5, 40, 200, 600])
        if shape == "long":
            count = rng.randrange(800, 2000)
        for _ in range(count):
            if rng.random() < 0.08:
                rows.append(bytes([desc.terminator]))
                continue
            fields = [random_field(rng, desc, numeric and column == 0)
                      for column in range(rng.choice([1, 2, 3, 4, 5, 6, 8, 11]))]
            rows.append(bytes([desc.separator]).join(fields) + bytes([desc.terminator]))
    data = bytearray(b"".join(rows))
    if data and rng.random() < 0.3:
        data = data[:-1]
    if data and desc.quoting and rng.random() < 0.15:
        spot = rng.randrange(len(data))
        data[spot:spot] = b'x"'
    if data and rng.random() < 0.05:
        spot = rng.randrange(len(data))
        data[spot:spot] = bytes([desc.separator]) * 70
    return desc, bytes(data)


def annotate(task, desc, data):
    rows, error, error_offset = task.parse(data)
    seps = set()
    terms = {}
    fields_of = {}
    for row in rows:
        for number, field in enumerate(row):
            for position in range(field.start, field.end):
                fields_of[position] = number
            if number + 1 < len(row):
                seps.add(field.end)
                fields_of[field.end] = number
        last = row[-1]
        terms[last.end] = row
        fields_of[last.end] = len(row) - 1
    return rows, error, error_offset, seps, terms, fields_of


def row_vector(task, desc, data, fields):
    vector = 0
    for index, slot in enumerate(desc.slots):
        value = task.value(data, fields, slot) if slot.op else None
        if slot_result(slot, value):
            vector |= 1 << index
    return vector


def make_beats(rng, task, desc, data, gapless):
    rows, error, error_offset, seps, terms, fields_of = annotate(task, desc, data)
    end = len(data)
    stop = error_offset if error else end
    virtual = not error and end in terms

    beats = []
    position = 0
    while True:
        if gapless or rng.random() < 0.8:
            size = 4
        else:
            size = rng.randrange(0, 4)
        lanes = []
        for lane in range(4):
            if lane < size and position < end:
                lanes.append(position)
                position += 1
            else:
                lanes.append(None)
        beats.append(lanes)
        if position >= end or (error and position > error_offset):
            break

    def lane_of(offset):
        for number, lanes in enumerate(beats):
            for lane, item in enumerate(lanes):
                if item == offset:
                    return number, lane
        return None

    # the virtual terminator or an error at the end takes the lane after the last byte
    if virtual or (error and error_offset == end):
        last = beats[-1]
        used = [lane for lane, item in enumerate(last) if item is not None]
        following = used[-1] + 1 if used else 0
        if following < 4 and all(item is None for item in last[following:]):
            beats[-1][following] = ("end",)
        else:
            beats.append([("end",), None, None, None])

    error_at = None
    if error:
        error_at = lane_of(error_offset) if error_offset < end else lane_of(("end",))
        beats = beats[:error_at[0] + 1]

    out = []
    for number, lanes in enumerate(beats):
        word = keep = sep = term = pred = field = 0
        for lane, item in enumerate(lanes):
            if item is None:
                continue
            if item == ("end",):
                if virtual:
                    term |= 1 << lane
                    pred |= row_vector(task, desc, data, terms[end]) << (8 * lane)
                continue
            keep |= 1 << lane
            word |= data[item] << (8 * lane)
            field |= (fields_of.get(item, 0) & 63) << (6 * lane)
            if item in seps:
                sep |= 1 << lane
            if item in terms:
                term |= 1 << lane
                fields = terms[item]
                if len(fields) == 1 and fields[0].start == fields[0].end:
                    # empty rows take the lane constant, so any vector must do
                    vector = rng.randrange(256)
                else:
                    vector = row_vector(task, desc, data, fields)
                pred |= vector << (8 * lane)
        last = number == len(beats) - 1
        err = code = err_lane = 0
        if error and last:
            err, code, err_lane = 1, error, error_at[1]
            # bytes at and after the malformed byte carry junk marks
            for lane in range(err_lane, 4):
                if rng.random() < 0.5:
                    term |= 1 << lane
                    pred |= rng.randrange(256) << (8 * lane)
        out.append((word, keep, sep, term, pred, int(last), err, code, err_lane, field))
    if not error and not virtual and rng.random() < 0.3:
        word, keep, sep, term, pred, _, err, code, err_lane, field = out[-1]
        out[-1] = (word, keep, sep, term, pred, 0, err, code, err_lane, field)
        out.append((0, 0, 0, 0, 0, 1, 0, 0, 0, 0))
    return out, rows, error


def random_value(rng, type_code, big=False):
    if type_code == columnar.COL_STRING:
        if big:
            return bytes(rng.choice(ALPHABET) for _ in range(rng.randrange(1200, 4079)))
        return bytes(rng.choice(ALPHABET) for _ in range(rng.choice([0, 1, 2, 3, 5, 9, 14, 30])))
    if type_code in (columnar.COL_INT32, columnar.COL_DATE32):
        return rng.choice([0, 1, -1, 7, 100, -100, rng.randrange(-(1 << 31), 1 << 31)])
    return rng.choice([0, 1, -1, 7, 100, -100, rng.randrange(-(1 << 63), 1 << 63)])


def columnar_task(rng, shape):
    desc = Descriptor()
    desc.format = FORMAT_COLUMNAR
    desc.port = rng.randrange(4)
    desc.dst_mac = bytes(rng.randrange(256) for _ in range(6))
    desc.dst_ip = bytes(rng.randrange(256) for _ in range(4))
    desc.dst_port = rng.randrange(65536)
    desc.src_port = rng.randrange(65536)

    if shape == "big":
        types = [columnar.COL_STRING] + [rng.randrange(5) for _ in range(rng.randrange(3))]
    else:
        types = [rng.randrange(5) for _ in range(rng.choice([1, 2, 3, 4, 6, 9]))]

    groups = []
    for _ in range(rng.choice([1, 2, 3, 5, 8]) if shape != "empty" else rng.choice([1, 3, 6])):
        if shape == "big":
            count = 1
        elif shape == "empty":
            count = rng.choice([1, 4, 50, 300])
        else:
            count = rng.choice([1, 2, 5, 20, 60])
        rows = []
        for index in range(count):
            rows.append([random_value(rng, kind, shape == "big" and column == 0)
                         for column, kind in enumerate(types)])
        # a group stays within 4,096 bytes
        while len(columnar.encode_group(types, rows)) > columnar.GROUP_LIMIT:
            rows.pop()
        groups.append(rows)

    slots = []
    for _ in range(8):
        if rng.random() < 0.4:
            slots.append(Slot())
            continue
        column = rng.randrange(len(types))
        op = rng.randrange(1, 7)
        kind = types[column]
        value = groups[0][0][column] if rng.random() < 0.5 else random_value(rng, kind)
        if kind == columnar.COL_STRING:
            constant = bytes(value)[:rng.choice([0, 1, 2, 32])]
            slots.append(Slot(column, op, TYPE_STRING, len(constant), 0, constant))
        else:
            slots.append(Slot(column, op, columnar.SLOT_TYPE[kind], 0, signed_key(value)))
    desc.slots = slots

    density = rng.choice([0.0, 0.3, 0.6, 0.9, 1.0, 1.0])
    desc.truth = sum(1 << vector for vector in range(256) if rng.random() < density)

    if shape == "empty":
        desc.mask = 0
    elif shape == "big":
        desc.mask = 1 | (rng.getrandbits(len(types)) if rng.random() < 0.5 else 0)
    else:
        desc.mask = rng.choice([rng.getrandbits(len(types)), (1 << len(types)) - 1, 1])
        if desc.mask == 0:
            desc.mask = 1

    data = bytearray(columnar.encode_file(types, groups))
    pick = rng.random()
    if shape == "error" and pick < 0.3:
        del data[rng.randrange(len(data)):]
    elif shape == "error" and pick < 0.6:
        data[rng.randrange(len(data))] ^= 1 << rng.randrange(8)
    elif shape == "error" and pick < 0.8:
        desc.slots[rng.randrange(8)] = Slot(len(types) + rng.randrange(3), 1, TYPE_STRING)
    elif shape == "error":
        desc.mask |= 1 << (len(types) + rng.randrange(4))
    return desc, bytes(data)


def slot_vector(desc, values):
    vector = 0
    for index, slot in enumerate(desc.slots):
        value = columnar.slot_value(slot, values[slot.column]) if slot.op else None
        if slot_result(slot, value):
            vector |= 1 << index
    return vector


def make_col_beats(rng, desc, data):
    # symbols as the columnar front end gives them: projected bytes, then a row end
    # without a byte that carries the slot results
    task = columnar.ColumnarTask(desc)
    symbols = []
    error = 0
    try:
        types, offset = columnar.parse_header(data)
        columnar.check_slots(desc, types)
        while offset < len(data):
            rows, length = columnar.parse_group(data, offset, types)
            for values in rows:
                symbols += [("byte", value) for value in task.project(values)]
                symbols.append(("end", slot_vector(desc, values)))
            offset += length
    except columnar.ColumnarError as problem:
        error = problem.code

    out = []
    position = 0
    while True:
        size = 4 if rng.random() < 0.85 else rng.randrange(1, 4)
        part = symbols[position:position + size]
        position += len(part)
        last = position >= len(symbols) and len(part) < 4
        word = keep = term = pred = 0
        for lane, (kind, value) in enumerate(part):
            if kind == "byte":
                keep |= 1 << lane
                word |= value << (8 * lane)
            else:
                term |= 1 << lane
                pred |= value << (8 * lane)
        err = code = err_lane = 0
        if last and error:
            err, code, err_lane = 1, error, len(part)
            # lanes at and after the error carry junk marks
            for lane in range(err_lane, 4):
                if rng.random() < 0.5:
                    keep |= 1 << lane
                    word |= rng.randrange(256) << (8 * lane)
                elif rng.random() < 0.5:
                    term |= 1 << lane
                    pred |= rng.randrange(256) << (8 * lane)
        out.append((word, keep, 0, term, pred, int(last), err, code, err_lane, 0))
        if last:
            return out


def committed_bytes(task, data, rows, sent):
    position = sum(bin(beat[1]).count("1") for beat in sent)
    return sum(len(task.project(data, fields)) for fields in rows
               if fields[-1].end < position and task.matches(data, fields))


def cfg_lines(desc, tag):
    raw = desc.encode()
    lines = []
    for word in range(56):
        value = int.from_bytes(raw[8 * word:8 * word + 8], "little")
        lines.append("C %02x %016x" % (word, value))
    lines.append("O %04x" % tag)
    return lines


def expect_line(desc, payload):
    return "D %d %s %s %04x %04x %s" % (desc.port, desc.dst_mac.hex(), desc.dst_ip.hex(),
                                        desc.dst_port, desc.src_port, payload.hex())


def beat_line(beat):
    word, keep, sep, term, pred, eot, err, code, err_lane, field = beat
    return "B %08x %x %x %x %08x %d %d %02x %d %06x" % (word, keep, sep, term, pred, eot, err,
                                                          code, err_lane, field)


def build(seed, tasks, stim_path, expect_path, with_columnar=False):
    rng = random.Random(seed)
    stim = []
    expect = []
    counters = Counters()
    for index in range(tasks):
        if with_columnar and rng.random() < 0.6:
            shape = rng.choice(["plain", "plain", "big", "empty", "error"])
            desc, data = columnar_task(rng, shape)
            tag = rng.randrange(65536)
            beats = make_col_beats(rng, desc, data)
            stim.append("G %d" % rng.choice([0, 0, 10, 40]))
            stim.append("N 0")
            stim.append("P %d" % rng.choice([100, 50, 5, 1]))
            stim.append("H 0")
            stim += cfg_lines(desc, tag)
            stim += [beat_line(beat) for beat in beats]
            stim.append("R")
            result = columnar.ColumnarTask(desc).run(data)
            payloads = build_datagrams(tag, LANE, result.rows, result.error)
            for payload in payloads:
                expect.append(expect_line(desc, payload))
            expect.append("L %d %d" % (STATUS_ERROR if result.error else STATUS_DONE,
                                       result.error))
            counters.rows += result.rows_seen
            counters.matched += result.rows_matched
            counters.bytes += sum(len(row) for row in result.rows)
            counters.datagrams += len(payloads)
            counters.errors += 1 if result.error else 0
            continue
        pick = rng.random()
        shape = "rate" if pick < 0.15 else ("long" if pick < 0.3 else "plain")
        desc, data = random_task(rng, index, shape)
        tag = rng.randrange(65536)
        task = TextTask(desc)
        beats, rows, error = make_beats(rng, task, desc, data, shape == "rate")
        mode = rng.random()
        abort = None
        if shape != "rate" and len(beats) > 4 and mode < 0.1:
            reset = "Y" if mode < 0.05 else "X"
            cut = rng.randrange(1, len(beats) - 1)
            while cut > 1 and committed_bytes(task, data, rows, beats[:cut]) > 2400:
                cut //= 2
            stim.append("G 0")
            stim.append("N 0")
            stim.append("P 100")
            stim.append("H 1")
            stim += cfg_lines(desc, tag)
            stim += [beat_line(beat) for beat in beats[:cut]]
            stim.append("W 400")
            stim.append(reset)
            if reset == "X":
                # the lane forgets the task and its counters
                counters = Counters()
                stim.append("H 0")
                continue
            stim += [beat_line(beat) for beat in beats[cut:]]
            stim.append("R")
            stim.append("H 0")
            position = sum(bin(beat[1]).count("1") for beat in beats[:cut])
            done = [row for row in rows if row[-1].end < position]
            kept = [task.project(data, fields) for fields in done
                    if task.matches(data, fields)]
            full = sum(len(row) for row in kept) // 1456
            counters.rows += len(done)
            counters.matched += len(kept)
            counters.bytes += full * 1456
            counters.datagrams += full
            counters.errors += 1
            expect.append("L %d %d" % (STATUS_ABORTED, PORT_DOWN))
            continue
        if shape != "rate" and len(beats) > 4 and mode < 0.3:
            abort = (rng.randrange(1, len(beats) - 1),
                     rng.choice([16, 19, PORT_DOWN, PORT_DOWN]))
            # a held egress must not fill the result fifo before the abort
            while abort[1] == PORT_DOWN and abort[0] > 1 and \
                    committed_bytes(task, data, rows, beats[:abort[0]]) > 2400:
                abort = (abort[0] // 2, abort[1])

        stim.append("G %d" % (0 if shape == "rate" else rng.choice([0, 10, 40])))
        stim.append("N %d" % (1 if shape == "rate" else 0))
        stim.append("P %d" % (100 if shape == "rate" or abort else rng.choice([100, 50, 5, 1])))
        stim.append("H %d" % (1 if abort and abort[1] == PORT_DOWN else 0))
        stim += cfg_lines(desc, tag)

        if abort:
            sent = beats[:abort[0]]
            stim += [beat_line(beat) for beat in sent]
            stim.append("W 400")
            stim.append("A %02x" % abort[1])
            # rows that ended in the beats sent are committed or dropped before the abort
            position = sum(bin(beat[1]).count("1") for beat in sent)
            done = [row for row in rows if row[-1].end < position]
            kept = [task.project(data, fields) for fields in done
                    if task.matches(data, fields)]
            stream = sum(len(row) for row in kept)
            full = stream // 1456
            counters.rows += len(done)
            counters.matched += len(kept)
            counters.bytes += full * 1456
            counters.datagrams += full
            counters.errors += 1
            if abort[1] == PORT_DOWN:
                stim.append("R")
                stim.append("H 0")
                expect.append("L %d %d" % (STATUS_ABORTED, PORT_DOWN))
            else:
                counters.datagrams += 1
                for payload in build_datagrams(tag, LANE, kept)[:full]:
                    expect.append(expect_line(desc, payload))
                expect.append(expect_line(desc, abort_datagram(tag, LANE, full, abort[1])))
                stim.append("R")
                expect.append("L %d %d" % (STATUS_ABORTED, abort[1]))
            continue

        stim += [beat_line(beat) for beat in beats]
        stim.append("R")
        result = task.run(data)
        payloads = build_datagrams(tag, LANE, result.rows, result.error)
        for payload in payloads:
            expect.append(expect_line(desc, payload))
        if shape == "rate":
            expect.append("S 0")
        expect.append("L %d %d" % (STATUS_ERROR if result.error else STATUS_DONE, result.error))
        counters.rows += result.rows_seen
        counters.matched += result.rows_matched
        counters.bytes += sum(len(row) for row in result.rows)
        counters.datagrams += len(payloads)
        counters.errors += 1 if result.error else 0

    stim.append("E")
    expect.append("K %d %d %d %d %d" % tuple(value % COUNT_WRAP for value in (
        counters.rows, counters.matched, counters.bytes, counters.datagrams, counters.errors)))
    Path(stim_path).write_text("\n".join(stim) + "\n")
    Path(expect_path).write_text("\n".join(expect) + "\n")


def build_abort_full(seed, tasks, stim_path, expect_path):
    # aborts that arrive while the held egress has filled the result fifo
    rng = random.Random(seed)
    stim = []
    expect = []
    made = 0
    while made < tasks:
        desc, data = random_task(rng, made, "long")
        desc.mask = (1 << 64) - 1
        desc.truth = (1 << 256) - 1
        task = TextTask(desc)
        result = task.run(data)
        if sum(len(row) for row in result.rows) < 8000:
            continue
        made += 1
        tag = rng.randrange(65536)
        code = rng.choice([16, 19])
        beats, _, _ = make_beats(rng, task, desc, data, False)
        stim += ["G 0", "N 0", "P 100", "H 1", "Q %02x" % code]
        stim += cfg_lines(desc, tag)
        stim += [beat_line(beat) for beat in beats]
        stim += ["H 0", "R"]
        for payload in build_datagrams(tag, LANE, result.rows, result.error):
            if len(payload) == 16 + 1456:
                expect.append("F" + expect_line(desc, payload)[1:])
        expect.append("Z %d %04x %d %s %s %04x %04x" % (code, tag, desc.port, desc.dst_mac.hex(),
                                                       desc.dst_ip.hex(), desc.dst_port,
                                                       desc.src_port))
        expect.append("L %d %d" % (STATUS_ABORTED, code))
    stim.append("E")
    expect.append("K -")
    Path(stim_path).write_text("\n".join(stim) + "\n")
    Path(expect_path).write_text("\n".join(expect) + "\n")


def build_drain_abort(seed, tasks, stim_path, expect_path):
    # A port-down abort or a TX reset reaches a task whose final datagram is closed and
    # held in the result fifo. The task ended DONE or ERROR, possibly ignoring a link-loss
    # abort (16) that came after its close, or it took that abort while it ran and drains.
    # The drained task keeps cause 16, the others end ABORTED 18, and none sends anything
    # more. A task that ignored the link loss and meets no port fault sends every datagram.
    rng = random.Random(seed)
    stim = []
    expect = []
    counters = Counters()
    combos = [("done", False, "A 12"), ("error", False, "A 12"), ("aborted", True, "A 12"),
              ("done", False, "Y"), ("error", False, "Y"), ("aborted", True, "Y"),
              ("done", True, "A 12"), ("error", True, "A 12"), ("done", True, "Y"), ("error", True, "Y"),
              ("done", True, None), ("error", True, None)]
    made = 0
    while made < tasks:
        kind, loss, fault = combos[made % len(combos)]
        desc, data = random_task(rng, made, "plain")
        task = TextTask(desc)
        result = task.run(data)
        if sum(len(row) for row in result.rows) > 2400 or bool(result.error) != (kind == "error"):
            continue
        tag = rng.randrange(65536)
        beats, rows, _ = make_beats(rng, task, desc, data, False)
        if kind == "aborted" and len(beats) < 3:
            continue
        made += 1
        stim += ["G 0", "N 0", "P 100", "H 1"]
        stim += cfg_lines(desc, tag)
        if kind == "aborted":
            sent = beats[:rng.randrange(1, len(beats) - 1)]
            stim += [beat_line(beat) for beat in sent]
            stim += ["W 400", "A 10"]
            position = sum(bin(beat[1]).count("1") for beat in sent)
            done = [row for row in rows if row[-1].end < position]
            kept = [task.project(data, fields) for fields in done
                    if task.matches(data, fields)]
            full = sum(len(row) for row in kept) // 1456
            counters.rows += len(done)
            counters.matched += len(kept)
            counters.bytes += full * 1456
            counters.datagrams += full + 1
        else:
            stim += [beat_line(beat) for beat in beats]
            if loss:
                stim += ["W 400", "A 10"]
            payloads = build_datagrams(tag, LANE, result.rows, result.error)
            counters.rows += result.rows_seen
            counters.matched += result.rows_matched
            counters.bytes += sum(len(row) for row in result.rows)
            counters.datagrams += len(payloads)
        if fault is None:
            stim += ["W 400", "H 0", "R"]
            for payload in payloads:
                expect.append(expect_line(desc, payload))
            expect.append("L %d %d" % (STATUS_ERROR if result.error else STATUS_DONE, result.error))
            counters.errors += 1 if result.error else 0
            continue
        counters.errors += 1
        stim += ["W 400", fault, "R", "H 0"]
        expect.append("L %d %d" % (STATUS_ABORTED, LINK_LOST if kind == "aborted" else PORT_DOWN))
    stim.append("E")
    expect.append("K %d %d %d %d %d" % tuple(value % COUNT_WRAP for value in (
        counters.rows, counters.matched, counters.bytes, counters.datagrams, counters.errors)))
    Path(stim_path).write_text("\n".join(stim) + "\n")
    Path(expect_path).write_text("\n".join(expect) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tasks", type=int, default=40)
    parser.add_argument("--abort-full", action="store_true")
    parser.add_argument("--drain-abort", action="store_true")
    parser.add_argument("--columnar", action="store_true")
    parser.add_argument("stim")
    parser.add_argument("expect")
    args = parser.parse_args()
    if args.abort_full:
        build_abort_full(args.seed, args.tasks, args.stim, args.expect)
    elif args.drain_abort:
        build_drain_abort(args.seed, args.tasks, args.stim, args.expect)
    else:
        build(args.seed, args.tasks, args.stim, args.expect, args.columnar)


if __name__ == "__main__":
    main()
