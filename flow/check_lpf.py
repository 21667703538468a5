#!/usr/bin/env python3
"""Check the LPF against the pin plan, the clock table and the device's bank data.

Exit status is 0 only when every port has its ball, I/O standard and settings, every clock
its frequency, and every bank one VCCIO. Any mismatch, unparsed line or missing input fails.
"""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
DEFAULT_DB = "/usr/local/share/trellis/database"

VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3", "LVCMOS18": "1.8",
         "LVCMOS15": "1.5", "LVCMOS12": "1.2", "LVDS25": "2.5"}
DIFFERENTIAL = {"LVDS", "LVDS25"}
SIDE_BANKS = {2, 3, 6, 7}

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)')
FREQUENCY = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHz')
SYSCONFIG = re.compile(r'SYSCONFIG((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)')


class Failures:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)


def settings_of(text):
    pairs = {}
    for item in text.split():
        key, value = item.split("=", 1)
        pairs[key] = value
    return pairs


def parse_lpf(path, failures):
    lpf = {"locate": defaultdict(list), "iobuf": defaultdict(list),
           "frequency": defaultdict(list), "sysconfig": {}}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = re.sub(r"(#|//).*$", "", raw).strip()
        if not line:
            continue
        statement = line[:-1].strip() if line.endswith(";") else None
        if statement is None or ";" in statement:
            failures.add(f"{path}:{number}: unparsed line (one statement ending in ';' expected): {raw}")
            continue
        if match := LOCATE.fullmatch(statement):
            lpf["locate"][match.group(1)].append((match.group(2), number))
        elif match := IOBUF.fullmatch(statement):
            lpf["iobuf"][match.group(1)].append((settings_of(match.group(2)), number))
        elif match := FREQUENCY.fullmatch(statement):
            lpf["frequency"][match.group(2)].append((match.group(1), float(match.group(3)), number))
        elif match := SYSCONFIG.fullmatch(statement):
            lpf["sysconfig"].update(settings_of(match.group(1)))
        else:
            failures.add(f"{path}:{number}: unparsed line: {raw}")
    return lpf


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def load_balls():
    root = Path(os.environ.get("TRELLIS_DB", DEFAULT_DB))
    path = root / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        sys.exit(f"check_lpf: FAIL: Trellis database not found at {path} (set TRELLIS_DB)")
    data = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    site_to_ball = {}
    for name, loc in data["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        balls[name] = dict(meta[key], name=name)
        site_to_ball[key] = name
    return balls, site_to_ball


def complement(ball, balls, site_to_ball):
    info = balls[ball]
    other = {"A": "B", "C": "D"}.get(info["pio"])
    if other is None:
        return None
    return site_to_ball.get((info["row"], info["col"], other))


def check_ports(plan, lpf, balls, site_to_ball, failures):
    planned = {row["port"]: row for row in plan}
    for port in sorted(set(lpf["locate"]) | set(lpf["iobuf"])):
        if port not in planned:
            failures.add(f"{port}: constrained in the LPF but not in the pin plan")

    used = {}
    bank_vccio = defaultdict(set)
    for port, row in planned.items():
        locates = lpf["locate"].get(port, [])
        iobufs = lpf["iobuf"].get(port, [])
        if len(locates) != 1:
            failures.add(f"{port}: expected one LOCATE, found {len(locates)}")
        if len(iobufs) != 1:
            failures.add(f"{port}: expected one IOBUF, found {len(iobufs)}")
        if not locates or not iobufs:
            continue

        ball, line = locates[0]
        if ball != row["ball"]:
            failures.add(f"{port}: LPF line {line} puts it on {ball}, the pin plan on {row['ball']}")
        attrs, line = iobufs[0]
        want = settings_of(f"IO_TYPE={row['io_type']} {row['settings']}")
        if attrs != want:
            failures.add(f"{port}: LPF line {line} has {fmt(attrs)}, the pin plan {fmt(want)}")

        io_type = attrs.get("IO_TYPE", "")
        if io_type not in VCCIO:
            failures.add(f"{port}: unknown I/O standard {io_type!r}")
            continue
        if VCCIO[io_type] != row["vccio"]:
            failures.add(f"{port}: {io_type} needs VCCIO {VCCIO[io_type]}, the pin plan says {row['vccio']}")
        if ball not in balls:
            failures.add(f"{port}: {ball} is not a user I/O ball of the {PACKAGE} package")
            continue
        info = balls[ball]
        if str(info["bank"]) != row["bank"]:
            failures.add(f"{port}: {ball} is in bank {info['bank']}, the pin plan says bank {row['bank']}")
        bank_vccio[info["bank"]].add((VCCIO[io_type], port))

        claimed = [ball]
        if io_type in DIFFERENTIAL:
            negative = complement(ball, balls, site_to_ball)
            if negative is None:
                failures.add(f"{port}: {ball} is not the true ball of a differential pair")
            else:
                claimed.append(negative)
            if row["direction"] != "in":
                if info["bank"] not in SIDE_BANKS or info["pio"] != "A":
                    failures.add(f"{port}: LVDS output on {ball} is not on an A/B pair of a left or right bank")
        for item in claimed:
            if item in used:
                failures.add(f"{port}: ball {item} is already used by {used[item]}")
            used[item] = port

    for bank, entries in sorted(bank_vccio.items()):
        levels = sorted({level for level, _ in entries})
        if len(levels) > 1:
            detail = ", ".join(f"{port} {level} V" for level, port in sorted(entries))
            failures.add(f"bank {bank}: mixed VCCIO {levels} ({detail})")


def check_clocks(clocks, plan, lpf, failures):
    planned = {row["port"] for row in plan}
    wanted = {row["name"]: row for row in clocks}
    for name in sorted(lpf["frequency"]):
        if name not in wanted:
            failures.add(f"{name}: FREQUENCY in the LPF but not in the clock table")
    for name, row in wanted.items():
        entries = lpf["frequency"].get(name, [])
        if len(entries) != 1:
            failures.add(f"{name}: expected one FREQUENCY, found {len(entries)}")
            continue
        kind, mhz, line = entries[0]
        if kind != row["kind"]:
            failures.add(f"{name}: LPF line {line} constrains a {kind}, the clock table a {row['kind']}")
        if abs(mhz - float(row["mhz"])) > 1e-6:
            failures.add(f"{name}: LPF line {line} gives {mhz:g} MHz, the clock table {row['mhz']} MHz")
        if row["kind"] == "PORT" and name not in planned:
            failures.add(f"{name}: clock port is not in the pin plan")


def check_netlist(path, top, plan, clocks, failures):
    data = json.loads(Path(path).read_text())
    module = data["modules"].get(top)
    if module is None:
        failures.add(f"{path}: no module {top}")
        return
    bits = set()
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            bits.add(name)
        else:
            offset = port.get("offset", 0)
            bits.update(f"{name}[{offset + i}]" for i in range(width))
    planned = {row["port"] for row in plan}
    for name in sorted(bits - planned):
        failures.add(f"{name}: top-level port without a pin plan row")
    for name in sorted(planned - bits):
        failures.add(f"{name}: pin plan row for a port that {top} does not have")
    nets = set(module["netnames"])
    for row in clocks:
        if row["kind"] == "NET" and row["name"] not in nets:
            failures.add(f"{row['name']}: clock net not found in {top}")


def fmt(attrs):
    return " ".join(f"{k}={v}" for k, v in sorted(attrs.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lpf")
    parser.add_argument("pin_plan")
    parser.add_argument("clocks")
    parser.add_argument("--netlist", help="yosys JSON netlist whose top ports must match the pin plan")
    parser.add_argument("--top", default="qf_card_top")
    args = parser.parse_args()

    for path in (args.lpf, args.pin_plan, args.clocks, args.netlist):
        if path and not Path(path).is_file():
            sys.exit(f"check_lpf: FAIL: {path} not found")

    failures = Failures()
    balls, site_to_ball = load_balls()
    plan = read_table(args.pin_plan)
    clocks = read_table(args.clocks)
    if not plan or not clocks:
        sys.exit("check_lpf: FAIL: empty pin plan or clock table")
    lpf = parse_lpf(args.lpf, failures)
    check_ports(plan, lpf, balls, site_to_ball, failures)
    check_clocks(clocks, plan, lpf, failures)
    if args.netlist:
        check_netlist(args.netlist, args.top, plan, clocks, failures)

    if failures.items:
        for item in failures.items:
            print(f"check_lpf: {item}", file=sys.stderr)
        print(f"check_lpf: FAIL: {len(failures.items)} problem(s) in {args.lpf}", file=sys.stderr)
        sys.exit(1)
    print(f"check_lpf: ok, {len(plan)} ports and {len(clocks)} clocks match {args.lpf}")


if __name__ == "__main__":
    main()
