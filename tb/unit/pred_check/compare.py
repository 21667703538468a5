#!/usr/bin/env python3
"""Compare the testbench output with the expected results, exit 1 on any difference."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from qfmodel.datagram import abort_datagram, describe_header  # noqa: E402

LANE = 3


def streams(path):
    groups = {"D": [], "L": [], "K": [], "T": []}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        kind = line.split()[0]
        # stall counts belong to the release that follows them
        if kind == "S":
            kind = "L"
        elif kind in "FZ":
            kind = "D"
        groups[kind].append(line.strip())
    return groups


def resolve(want, have):
    # closed datagrams before an abort are a prefix of the full ones (F lines), the
    # abort datagram (Z line) carries the next sequence number
    out = []
    index = 0
    position = 0
    while index < len(want):
        line = want[index]
        if line[0] != "F" and line[0] != "Z":
            out.append(line)
            position += 1
            index += 1
            continue
        full = []
        while index < len(want) and want[index][0] == "F":
            full.append("D" + want[index][1:])
            index += 1
        taken = 0
        while taken < len(full) and position < len(have) and have[position] == full[taken]:
            taken += 1
            position += 1
        out += full[:taken]
        code, tag, port, mac, ip, dport, sport = want[index].split()[1:]
        payload = abort_datagram(int(tag, 16), LANE, taken, int(code))
        out.append("D %s %s %s %s %s %s" % (port, mac, ip, dport, sport, payload.hex()))
        position += 1
        index += 1
    return out


def describe(line):
    fields = line.split()
    payload = bytes.fromhex(fields[-1])
    return "port %s mac %s ip %s ports %s %s, %s, %d data bytes" % (
        fields[1], fields[2], fields[3], fields[4], fields[5], describe_header(payload),
        len(payload) - 16)


def main():
    if len(sys.argv) != 3:
        print("usage: compare.py EXPECT OUT")
        return 2
    expect = streams(sys.argv[1])
    got = streams(sys.argv[2])
    failures = 0
    for line in got["T"]:
        print("FAIL testbench: %s" % line[2:])
        failures += 1
    expect["D"] = resolve(expect["D"], got["D"])
    if expect["K"] == ["K -"]:
        expect["K"] = got["K"][:1]
    for kind, name in (("D", "datagram"), ("L", "release"), ("K", "counter")):
        want, have = expect[kind], got[kind]
        for index in range(max(len(want), len(have))):
            left = want[index] if index < len(want) else None
            right = have[index] if index < len(have) else None
            if left == right:
                continue
            failures += 1
            print("FAIL %s %d" % (name, index))
            for label, line in (("expected", left), ("got", right)):
                if line is None:
                    print("  %s: nothing" % label)
                elif kind == "D":
                    print("  %s: %s" % (label, describe(line)))
                else:
                    print("  %s: %s" % (label, line))
            if kind == "D" and left and right:
                a, b = bytes.fromhex(left.split()[-1]), bytes.fromhex(right.split()[-1])
                at = next((i for i in range(min(len(a), len(b))) if a[i] != b[i]), None)
                if at is not None:
                    print("  first payload difference at byte %d: %r / %r"
                          % (at, a[max(0, at - 8):at + 8], b[max(0, at - 8):at + 8]))
            break
    print("%s: %d datagrams, %d releases checked" % ("FAIL" if failures else "PASS",
                                                   len(expect["D"]), len(expect["L"])))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
