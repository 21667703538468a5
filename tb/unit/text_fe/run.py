#!/usr/bin/env python3
"""Random and directed tasks for text_fe: builds the testbench with Verilator, runs it and
checks every output beat against text_ref."""

import argparse
import os
import random
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from text_ref import Slot, Task, decimal_key, date_key, Malformed  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
RTL = [os.path.join(ROOT, 'rtl', 'lane', f) for f in ('text_loader.sv', 'text_slot.sv', 'text_fe.sv')]
RTL.append(os.path.join(HERE, 'text_fe_wrap.sv'))
PRIMITIVES = [os.path.join(ROOT, 'sim', 'ecp5', 'DP16KD.v'), os.path.join(ROOT, 'rtl', 'common', 'route_stages.sv')]


# field values

def quote_text(task, text, force=False):
    q = bytes([task.quote])
    special = any(b in (task.sep, task.term, task.quote) for b in text)
    if task.quoting and (special or force):
        return q + text.replace(q, q + q) + q
    if special:
        text = bytes(b for b in text if b not in (task.sep, task.term, task.quote))
    return text


def random_string(rng, task, pool):
    r = rng.random()
    if r < 0.3 and pool:
        base = rng.choice(pool)
        cut = rng.randint(0, len(base))
        text = base[:cut] if rng.random() < 0.5 else base + bytes([rng.choice(b'ab~\x00')])
    elif r < 0.4:
        text = bytes(rng.choice(b'ab') for _ in range(rng.randint(30, 70)))
    else:
        alphabet = b'abAB0~' + bytes([task.sep, task.term, task.quote])
        text = bytes(rng.choice(alphabet) for _ in range(rng.choice([0, 1, 1, 2, 3, 4, 5, 8, 12])))
    return quote_text(task, text, force=rng.random() < 0.15)


def random_decimal(rng, scale, clean=False):
    if not clean and rng.random() < 0.08:
        return rng.choice([b'-', b'+', b'.', b'1.2.3', b'1-2', b'x', b'12a', b' 1', b'--1',
                           b'"1"', b'-.', b'1e5', b'0x1'])
    sign_ = rng.choice([b'', b'', b'-', b'+'])
    nint = rng.choice([0, 1, 1, 2, 3, 4, 6, 9, 15 - scale, 16 - scale])
    nint = max(min(nint, 15 - scale if clean else 16), 0)
    whole = bytes(rng.choice(b'0123456789') for _ in range(nint))
    if rng.random() < 0.3:
        whole = b'0' * rng.randint(1, 3) + whole
    frac = b''
    if rng.random() < 0.6:
        nfrac = rng.choice([0, 1, 2, scale, scale, scale + 1])
        if clean:
            nfrac = min(nfrac, scale)
        frac = b'.' + bytes(rng.choice(b'0123456789') for _ in range(nfrac))
    text = sign_ + whole + frac
    if not whole and len(frac) <= 1:
        text = sign_ + b'0' + frac
    return text


def random_date(rng, clean=False):
    if clean:
        year = rng.choice([0, 100, 400, 1900, 2000, 2024, 2100, rng.randint(0, 9999)])
        month = rng.randint(1, 12)
        day = rng.randint(1, 31)
        days = [31, 29 if year % 4 == 0 and (year % 100 or year % 400 == 0) else 28, 31, 30, 31,
                30, 31, 31, 30, 31, 30, 31][month - 1]
        return b'%04d-%02d-%02d' % (year, month, min(day, days))
    if rng.random() < 0.06:
        return rng.choice([b'2024-1-01', b'20240101', b'2024-01-011', b'2024/01/01', b'abcd-ef-gh',
                           b'2024-01-0', b' 2024-01-01', b'"2024-01-01"'])
    year = rng.choice([0, 1, 100, 400, 1900, 2000, 2023, 2024, 2100, 9999, rng.randint(0, 9999)])
    month = rng.choice([1, 2, 2, 4, 6, 9, 11, 12, 3, 7, 0, 13, rng.randint(1, 12)])
    day = rng.choice([1, 28, 29, 30, 31, 0, 32, rng.randint(1, 31)])
    return b'%04d-%02d-%02d' % (year, month, day)


def column_value(rng, task, kind, scale, pool, clean=False):
    if clean and rng.random() < 0.05:
        return b''
    if kind == 'dec':
        return random_decimal(rng, scale, clean)
    if kind == 'date':
        return random_date(rng, clean)
    if kind == 'tiny':
        return bytes([rng.choice(b'ab01')]) if rng.random() < 0.8 else b''
    return random_string(rng, task, pool)


# task setup

def random_task(rng, profile):
    sep, term, quote = rng.choice([(b',', b'\n', b'"'), (b'|', b'\n', b"'"), (b'\t', b'\r', b'"'),
                                   (b';', b',', b'"'), (b',', b'\n', b'"')])
    task = Task(sep=sep, term=term, quote=quote, quoting=rng.random() < 0.8)
    ncols = rng.randint(1, 7)
    if profile == 'tiny':
        ncols = rng.randint(1, 2)
        kinds = ['tiny'] * ncols
    else:
        kinds = [rng.choice(['str', 'dec', 'date']) for _ in range(ncols)]
    scales = [rng.choice([0, 1, 2, 3, 5, 8, 15]) for _ in range(ncols)]
    pools = [[] for _ in range(ncols)]
    for c in range(ncols):
        for _ in range(4):
            v = column_value(rng, task, kinds[c], scales[c], [], True)
            pools[c].append(task.unquote(v))
    slots = []
    for _ in range(8):
        if rng.random() < 0.3:
            slots.append(Slot(column=rng.randint(0, 63), op=rng.choice([0, 0, 7, 1, 3])))
            continue
        c = rng.randrange(ncols) if rng.random() < 0.9 else rng.randint(0, 63)
        kind = kinds[c] if c < ncols else 'str'
        op = rng.randint(1, 6)
        if kind in ('str', 'tiny') or rng.random() < 0.1:
            text = rng.choice(pools[c]) if c < ncols and rng.random() < 0.7 else b''
            if rng.random() < 0.3:
                text = bytes(rng.choice(b'ab0') for _ in range(rng.randint(0, 32)))
            slots.append(Slot(column=c, op=op, kind=0, text=text[:32]))
        elif kind == 'dec':
            scale = scales[c] if rng.random() < 0.95 else rng.randint(0, 15)
            key = None
            if rng.random() < 0.5:
                try:
                    key = decimal_key(rng.choice(pools[c]), scale)
                except Malformed:
                    key = None
            if key is None and rng.random() < 0.85:
                for _ in range(10):
                    try:
                        key = decimal_key(random_decimal(rng, scale, True), scale)
                        break
                    except Malformed:
                        pass
            if key is not None and rng.random() < 0.25:
                shift = 4 * rng.randint(0, 14)
                key = (key & ~(0xf << shift)) | (rng.randint(0, 15) << shift)
            if key is None:
                key = rng.getrandbits(64)
                if rng.random() < 0.5:
                    key = (key & ((1 << 60) - 1)) | (rng.choice([7, 8]) << 60)
            slots.append(Slot(column=c, op=op, kind=1, scale=scale, key=key))
        else:
            key = None
            if rng.random() < 0.85:
                for _ in range(10):
                    try:
                        key = date_key(random_date(rng, True))
                        break
                    except Malformed:
                        pass
            if key is None:
                key = rng.getrandbits(32) if rng.random() < 0.7 else rng.getrandbits(64)
            slots.append(Slot(column=c, op=op, kind=2, key=key))
    task.slots = slots
    return task, kinds, scales, pools


def random_data(rng, task, kinds, scales, pools, profile):
    rows = []
    clean = rng.random() < 0.7
    nrows = rng.randint(1, 60) if profile != 'long' else rng.randint(1, 6)
    for _ in range(nrows):
        if rng.random() < 0.06:
            rows.append(b'')
            continue
        n = len(kinds)
        if rng.random() < 0.2:
            n = rng.randint(1, len(kinds) + 2)
        fields = []
        for c in range(n):
            kind = kinds[c] if c < len(kinds) else 'str'
            scale = scales[c] if c < len(scales) else 0
            fields.append(column_value(rng, task, kind, scale, pools[c] if c < len(pools) else [],
                                       clean))
        if profile == 'long' and rng.random() < 0.5:
            size = rng.choice([1020, 1021, 1022, 1023, 1024, 1025, 1030])
            cur = len(bytes([task.sep]).join(fields))
            fields.append(b'z' * max(0, size - cur - 2))
        rows.append(bytes([task.sep]).join(fields))
    data = b''.join(r + bytes([task.term]) for r in rows)
    if rng.random() < 0.3 and rows:
        data = data[:-1]
    # injected faults
    r = rng.random()
    if r < 0.04 and task.quoting:
        cut = rng.randint(0, len(data))
        data = data[:cut] + bytes([task.quote]) + data[cut:]
    elif r < 0.06:
        data += bytes([task.sep]) * rng.choice([62, 63, 64, 65])
    elif r < 0.08 and task.quoting:
        data += bytes([task.quote]) + b'open'
    return data


def beats(rng, data, eot_mode):
    out = []
    pos = 0
    while pos < len(data):
        frame = rng.choice([1, 2, 3, 5, 7, 13, 64, 512])
        chunk = data[pos:pos + frame]
        pos += len(chunk)
        for i in range(0, len(chunk), 4):
            part = chunk[i:i + 4]
            out.append([int.from_bytes(part.ljust(4, b'\0'), 'little'), len(part), 0])
    if out and eot_mode:
        out[-1][2] = 1
    else:
        out.append([0, 0, 1])
    return out


# checking

def check_task(task, data, lines, aborted):
    field, seps, terms, rows, error = task.run(data)
    expected_rows = dict(rows)
    pos = 0
    got_rows = {}
    final = None
    problems = []
    flushed = False
    last_cycle = None
    gaps = 0
    for line in lines:
        parts = line.split()
        if parts[0] == 'F':
            flushed = True
            if parts[2] != '1':
                problems.append('flush found no eot')
            continue
        if parts[0] != 'B':
            continue
        cycle = int(parts[1])
        if last_cycle is not None and cycle != last_cycle + 1:
            gaps += 1
        last_cycle = cycle
        word = int(parts[2], 16)
        keep = int(parts[3], 16)
        fidx = int(parts[4], 16)
        sep = int(parts[5], 16)
        term = int(parts[6], 16)
        pred = int(parts[7], 16)
        eot, err, code, lane = (int(x) for x in parts[8:12])
        if final is not None:
            problems.append('beat after the last beat')
        start = pos
        for l in range(4):
            k = (keep >> l) & 1
            t = (term >> l) & 1
            s = (sep >> l) & 1
            f = (fidx >> (6 * l)) & 63
            p = (pred >> (8 * l)) & 255
            if k:
                if pos >= len(field):
                    problems.append('byte %d beyond the expected end' % pos)
                    break
                b = (word >> (8 * l)) & 255
                if b != data[pos]:
                    problems.append('data %d: %02x != %02x' % (pos, b, data[pos]))
                if f != field[pos] or s != seps[pos] or t != terms[pos]:
                    problems.append('byte %d: field %d sep %d term %d, expected %d %d %d'
                                    % (pos, f, s, t, field[pos], seps[pos], terms[pos]))
                if t:
                    got_rows[pos] = p
                elif p:
                    problems.append('pred without term at %d' % pos)
                pos += 1
            elif t:
                got_rows[pos] = p
                if pos != len(data):
                    problems.append('virtual term at %d' % pos)
            elif s or p:
                problems.append('flags on an empty lane')
        if eot:
            final = (err, code, start + lane if err else pos)
    if aborted:
        for p, v in got_rows.items():
            if p not in expected_rows or expected_rows[p] != v:
                problems.append('row %d before abort: %s expected %s' % (p, v, expected_rows.get(p)))
        return problems, gaps
    if final is None:
        problems.append('no last beat')
        return problems, gaps
    if error is None:
        if final[0]:
            problems.append('unexpected error %d at %d' % (final[1], final[2]))
        if pos != len(data):
            problems.append('%d bytes out, expected %d' % (pos, len(data)))
        if flushed:
            problems.append('flush without error')
    else:
        code, epos = error
        if not final[0] or final[1] != code or final[2] != epos:
            problems.append('error %s, expected code %d at %d' % (final, code, epos))
        if pos != epos:
            problems.append('%d bytes kept before the error at %d' % (pos, epos))
        expected_rows = {p: v for p, v in expected_rows.items() if p < epos}
    if got_rows != expected_rows:
        for p in sorted(set(got_rows) | set(expected_rows)):
            if got_rows.get(p) != expected_rows.get(p):
                problems.append('row end %d: pred %s expected %s'
                                % (p, got_rows.get(p), expected_rows.get(p)))
                break
    return problems, gaps


def model_check(jobs):
    """Row ends, predicate bytes and the error of text_ref against the qfmodel package."""
    sys.path.insert(0, os.path.join(ROOT, 'model'))
    from qfmodel.descriptor import Descriptor
    from qfmodel.keys import slot_result
    from qfmodel.text import TextTask

    disagree = 0
    for task, data, _, _, _, _ in jobs:
        raw = b''.join(w.to_bytes(8, 'little') for w in task.words())
        desc = Descriptor.decode(raw)
        model = TextTask(desc)
        rows, code, offset = model.parse(data)
        got = []
        for fields in rows:
            pred = 0
            for s, slot in enumerate(desc.slots):
                value = model.value(data, fields, slot) if slot.op else None
                pred |= int(bool(slot_result(slot, value))) << s
            got.append((fields[-1].end, pred))
        _, _, _, ref_rows, ref_error = task.run(data)
        if ref_error is not None:
            ref_rows = [r for r in ref_rows if r[0] < ref_error[1]]
        want_error = (code, offset) if code else None
        if got != ref_rows or want_error != ref_error:
            disagree += 1
            if disagree <= 3:
                print('model %s %s, text_ref %s %s, data %r'
                      % (want_error, got[:4], ref_error, ref_rows[:4], data[:120]))
    return disagree


def directed_tasks():
    """Hand-written shapes: short rows, quotes across words, empty rows and limits."""
    q = Task(quoting=True)
    q.slots = [Slot(column=0, op=1, kind=0, text=b'a'), Slot(column=0, op=3, kind=0, text=b'b'),
               Slot(column=1, op=6, kind=0, text=b''), Slot(column=0, op=1, kind=0, text=b''),
               Slot(column=1, op=1, kind=0, text=b'x,y"z'), Slot(column=2, op=4, kind=1, scale=2,
               key=decimal_key(b'-1.5', 2)), Slot(column=3, op=5, kind=2,
               key=date_key(b'2024-02-29')), Slot()]
    cases = [
        b'a\nb\n',
        b'a\nb\nc\nd\n',
        b'\n\n\n\n\n',
        b'a,b\nb,a\n',
        b'"x,y""z"\n',
        b'a,"x,y""z"\nb,"x,y""z",-1.49,2024-02-29\n',
        b'a,"x\ny",-2,2024-03-01\nb\n',
        b'a,"",,\n',
        b'a,b,-0.00,2000-02-29',
        b'a,b,1.,1900-02-29\n',
        b'a,b,.5\n',
        b'a,b,"1"\n',
        b'a"b\n',
        b'"a"b\n',
        b'"abc',
        b'"abc"',
        b'',
        b'\n',
        b'a' * 1023 + b'\n',
        b'a' * 1024 + b'\n',
        b'a' * 1023,
        b'a' * 1024,
        b',' * 63 + b'\n',
        b',' * 64 + b'\n',
        b'a,b,123456789012.34\n',
        b'a,b,1234567890123.4\n',
        b'a,b,1.234\n',
    ]
    out = [(q, c) for c in cases]

    # decimal constants outside the key form: non-BCD digits and other top nibbles
    neg = decimal_key(b'-1.50', 2)
    keys = [neg, (neg & ~0xf) | 0xa, (neg & ~0xf0) | 0xb0, (decimal_key(b'1.5', 2) & ~0xf) | 0xc,
            0x8000000000000000, 0x7999999999999999, 0x9000000000000000, 0x6fffffffffffffff,
            decimal_key(b'-0.01', 2), decimal_key(b'0.01', 2), decimal_key(b'12345678901.23', 2)]
    rows = b'\n'.join([b'-1.5', b'-1.50', b'-1.49', b'-1.51', b'1.5', b'1.50', b'0', b'-0', b'-0.01',
                        b'0.01', b'.01', b'-.01', b'12345678901.23', b'12345678901.24', b'99',
                        b'-99', b'', b'+1.5', b'001.5', b'-001.49']) + b'\n'
    for key in keys:
        d = Task(quoting=False)
        d.slots = [Slot(column=0, op=op, kind=1, scale=2, key=key) for op in (1, 2, 3, 4, 5, 6)]
        d.slots += [Slot(column=0, op=3, kind=1, scale=3, key=key), Slot(column=0, op=4, kind=1,
                    scale=4, key=key)]
        out.append((d, rows))

    # several errors on one byte
    dec0 = Slot(column=0, op=1, kind=1, scale=0, key=decimal_key(b'1', 0))
    dec63 = Slot(column=63, op=1, kind=1, scale=0, key=decimal_key(b'1', 0))
    date0 = Slot(column=0, op=1, kind=2, key=date_key(b'2024-01-01'))
    cases = [
        ([dec0], b'a' * 1024 + b',b\n'),
        ([dec0], b'1' * 1024 + b'\n'),
        ([dec0], b'a' * 1024),
        ([dec63], b',' * 63 + b'x,\n'),
        ([Slot()], b'a' * 961 + b',' * 64 + b'\n'),
        ([date0, dec0], b'x\n'),
        ([dec0, date0], b'x\n'),
        ([dec0, date0], b'12345678901234567,\n'),
    ]
    for slots, data in cases:
        d = Task(quoting=True)
        d.slots = slots + [Slot() for _ in range(8 - len(slots))]
        out.append((d, data))
    digit_quote = Task(quote=b'1', quoting=True)
    digit_quote.slots = [dec0] + [Slot() for _ in range(7)]
    out.append((digit_quote, b'0\n1231\n'))
    return out


# longest load of the second lane: eight decimal slots of scale 6
OTHER_LOAD = 6 + 8 * 122


def load_bound(task, stages):
    # cycles from task_open to the first beat taken, with the input always valid; the
    # open goes to the loader and the tables come back through the stages of the boundary
    cycles = 8 + 2 * stages
    for slot in task.slots:
        if not slot.enabled():
            cycles += 3
        elif slot.kind == 1:
            scale = slot.scale & 15
            cycles += 42 + 2 * (16 - scale) * (scale // 2 + 1)
        else:
            cycles += 40
    return cycles


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--tasks', type=int, default=300)
    ap.add_argument('--seed', type=int, default=1)
    ap.add_argument('--build', default=os.path.join(ROOT, 'build', 'text_fe', 'sim'))
    ap.add_argument('--no-build', action='store_true')
    ap.add_argument('--rtl', help='folder holding the three lane sources, for planted faults')
    ap.add_argument('--icarus', action='store_true', help='four-state run with Icarus Verilog')
    ap.add_argument('--shared', action='store_true',
                    help='a second lane on the same loader takes a descriptor alongside every task')
    ap.add_argument('--stages', type=int, default=1,
                    help='register stages in each direction between the loader and the lanes')
    ap.add_argument('--model', action='store_true',
                    help='also check text_ref against the qfmodel package on every task')
    args = ap.parse_args()

    if args.shared:
        args.build += '_shared'
    if args.stages != 1:
        args.build += '_s%d' % args.stages
    os.makedirs(args.build, exist_ok=True)
    binary = os.path.join(args.build, 'Vtb_text_fe')
    param = ['-GSHARED=%d' % args.shared, '-GSTAGES=%d' % args.stages]
    rtl = RTL
    if args.rtl:
        rtl = [os.path.join(args.rtl, os.path.basename(f)) for f in RTL[:-1]] + RTL[-1:]
    rtl = PRIMITIVES + rtl
    if args.icarus:
        binary = os.path.join(args.build, 'tb_text_fe.vvp')
        if not args.no_build:
            subprocess.run(['iverilog', '-g2012', '-o', binary, '-s', 'tb_text_fe',
                            '-Ptb_text_fe.SHARED=%d' % args.shared,
                            '-Ptb_text_fe.STAGES=%d' % args.stages] + rtl
                           + [os.path.join(HERE, 'tb_text_fe.sv')], check=True,
                           stderr=subprocess.DEVNULL)
    elif not args.no_build:
        cmd = ['verilator', '--binary', '-j', '2', '--timing', '-Wno-fatal', '-Wno-lint',
               '-Wno-TIMESCALEMOD',
               '-Wno-style', '--top-module', 'tb_text_fe', '--Mdir', args.build,
               '-O2', '-CFLAGS', '-O2'] + param + rtl + [os.path.join(HERE, 'tb_text_fe.sv')]
        subprocess.run(cmd, check=True, stdout=subprocess.DEVNULL)

    rng = random.Random(args.seed)
    jobs = []
    for task, data in directed_tasks():
        jobs.append((task, data, None, 0, 0, rng.random() < 0.5))
    profiles = ['mixed', 'mixed', 'tiny', 'long']
    for n in range(args.tasks):
        profile = profiles[n % len(profiles)]
        task, kinds, scales, pools = random_task(rng, profile)
        data = random_data(rng, task, kinds, scales, pools, profile)
        abort = None
        r = rng.random()
        if r < 0.04:
            abort = ('X', rng.randint(5, 60))
        elif r < 0.07:
            abort = ('R', rng.randint(1, 200))
        stalls = rng.choice([(0, 0), (0, 0), (30, 0), (0, 40), (50, 50)])
        jobs.append((task, data, abort, stalls[0], stalls[1], rng.random() < 0.2))

    if args.model:
        disagree = model_check(jobs)
        if disagree:
            print('FAIL: text_ref and qfmodel disagree on %d tasks' % disagree)
            return 1

    # Some tasks are opened twice, the second open a few cycles before the first load would
    # end, so that items of the first load are still in the stages when the second starts.
    restart_rng = random.Random(args.seed + 1000)
    restarts = {}
    for n, (task, _, _, _, _, _) in enumerate(jobs):
        if restart_rng.random() < 0.05:
            late = restart_rng.randint(2, 2 * args.stages + 6)
            restarts[n] = max(1, load_bound(task, args.stages) - late)

    cmd_path = os.path.join(args.build, 'cmd.txt')
    log_path = os.path.join(args.build, 'log.txt')
    with open(cmd_path, 'w') as f:
        for n, (task, data, abort, stall_in, stall_out, eot_mode) in enumerate(jobs):
            f.write('S %d %d\n' % (stall_in, stall_out))
            for a, w in enumerate(task.words()):
                f.write('C %d %016x\n' % (a, w))
            if n in restarts:
                f.write('P %d\n' % restarts[n])
            else:
                f.write('O\n')
            for w, n, e in beats(rng, data, eot_mode):
                f.write('W %08x %d %d\n' % (w, n, e))
            if abort is not None:
                f.write('%s %d\n' % abort)
            else:
                f.write('E\n')
    run = [binary] if not args.icarus else ['vvp', '-n', binary]
    subprocess.run(run + ['+cmd=' + cmd_path, '+log=' + log_path, '+seed=%d' % args.seed],
                   check=True, stdout=subprocess.DEVNULL)

    with open(log_path) as f:
        log = f.read().split('\n')
    unknown = [line for line in log if line.startswith('X ')]
    if unknown:
        print('FAIL: unknown values on outputs: %s' % unknown[:3])
        return 1
    groups = []
    opens = []
    cur = None
    for line in log:
        if line.startswith('O '):
            cur = []
            groups.append(cur)
            opens.append(int(line.split()[1]))
        elif cur is not None and line:
            cur.append(line)
    if len(groups) != len(jobs):
        print('FAIL: %d tasks logged, %d run' % (len(groups), len(jobs)))
        return 1

    latency = set()
    for (task, data, abort, stall_in, stall_out, _), lines in zip(jobs, groups):
        ins = [int(x.split()[1]) for x in lines if x.startswith('I ')]
        outs = [int(x.split()[1]) for x in lines if x.startswith('B ')]
        if stall_in == 0 and stall_out == 0 and abort is None and ins and outs:
            latency.add(outs[0] - ins[0])
    failed = 0
    bubbles = 0

    # input must be taken within the load time after task_open
    worst_load = 0
    for n, ((task, data, abort, stall_in, _, _), lines, start) in enumerate(zip(jobs, groups, opens)):
        ins = [int(x.split()[1]) for x in lines if x.startswith('I ')]
        if stall_in != 0 or abort is not None or not ins:
            continue
        wait = ins[0] - start
        worst_load = max(worst_load, wait)
        bound = load_bound(task, args.stages) + (OTHER_LOAD if args.shared else 0)
        if wait > bound:
            failed += 1
            print('task %d: first input beat %d cycles after task_open, bound %d'
                  % (n, wait, bound))
    codes = {}
    nrows = 0
    ones = [0, 0, 0]
    bits = [0, 0, 0]
    for task, data, abort, _, _, _ in jobs:
        _, _, _, rows, error = task.run(data)
        codes[error[0] if error else 0] = codes.get(error[0] if error else 0, 0) + 1
        nrows += len(rows)
        for _, pred in rows:
            for s, slot in enumerate(task.slots):
                if slot.enabled():
                    bits[slot.kind] += 1
                    ones[slot.kind] += (pred >> s) & 1
    for n, ((task, data, abort, stall_in, stall_out, _), lines) in enumerate(zip(jobs, groups)):
        if any(line.startswith('T ') for line in lines):
            problems = ['timeout']
            gaps = 0
        else:
            problems, gaps = check_task(task, data, lines, abort is not None)
        for line in lines:
            if line.startswith('E ') and int(line.split()[2]) != 0:
                problems.append('lane fifo not drained')
            if line.startswith('L '):
                problems.append('input taken while the tables load')
        if stall_in == 0 and stall_out == 0 and abort is None:
            bubbles += gaps
        if problems:
            failed += 1
            if failed <= 5:
                print('task %d (%d bytes, quoting %s): %s' % (n, len(data), task.quoting,
                                                             '; '.join(problems[:4])))
                print('   data %r' % data[:200])
    print('%d tasks, %d rows, error codes %s' % (len(jobs), nrows, sorted(codes.items())))
    print('true results: string %d/%d, decimal %d/%d, date %d/%d'
          % (ones[0], bits[0], ones[1], bits[1], ones[2], bits[2]))
    print('latency from the first accepted beat to the first output beat: %s cycles'
          % sorted(latency))
    print('longest wait from task_open to the first input beat: %d cycles' % worst_load)
    print('%d tasks with a restarted load' % len(restarts))
    print('%d tasks, %d failed, %d bubbles in unstalled tasks' % (len(jobs), failed, bubbles))
    return 1 if failed or bubbles else 0


if __name__ == '__main__':
    sys.exit(main())
