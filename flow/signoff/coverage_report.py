#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def read_points(path):
    """Coverage points summed over instances: (file, line, column, type, comment) -> [count, lines]."""
    points = {}
    with open(path, errors="replace") as handle:
        for text in handle:
            match = re.match(r"C '(.*)' (\d+)$", text.rstrip("\n"))
            if not match:
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            source = fields.get("f", "")
            if "rtl/" not in source:
                continue
            source = source[source.index("rtl/"):]
            kind = fields.get("t", "")
            line = int(fields.get("l", "0"))
            span = fields.get("S", str(line))
            lines = set()
            for part in span.split(","):
                first, _, last = part.partition("-")
                if first.isdigit():
                    lines.update(range(int(first), int(last or first) + 1))
            key = (source, line, fields.get("n", ""), kind, fields.get("o", ""))
            entry = points.setdefault(key, [0, lines or {line}])
            entry[0] += int(match.group(2))
    return points


def main():
    parser = argparse.ArgumentParser(description="Line coverage of rtl/ per file from a merged Verilator coverage file")
    parser.add_argument("coverage")
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--uncovered", help="write the uncovered lines here")
    args = parser.parse_args()

    if not os.path.isfile(args.coverage):
        print(f"COVERAGE FAIL: no coverage file {args.coverage}")
        return 1
    points = read_points(args.coverage)
    if not points:
        print(f"COVERAGE FAIL: no rtl/ coverage points in {args.coverage}")
        return 1

    excluded = {}
    with open(args.exclusions, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            excluded[row["path"]] = row["reason"]

    # a line is covered when every point spanning it was hit in some instance
    line_state = defaultdict(dict)
    toggles = defaultdict(lambda: [0, 0])
    for (source, line, column, kind, comment), (count, lines) in points.items():
        if kind == "toggle":
            toggles[source][0] += count > 0
            toggles[source][1] += 1
            continue
        for number in lines:
            line_state[source][number] = line_state[source].get(number, True) and count > 0

    failures = []
    sources = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "*", "*.sv")))
    total_hit = total_lines = 0
    print(f"{'file':34s} {'lines':>13s} {'line %':>7s} {'toggle %':>9s}")
    for source in sources:
        if source in excluded:
            if source in line_state:
                failures.append(f"{source} is excluded but has coverage points; take it off the list")
            continue
        if source not in line_state:
            failures.append(f"{source} has no coverage points and is not excluded")
            print(f"{source:34s} {'no points':>13s}")
            continue
        state = line_state[source]
        hit = sum(state.values())
        total_hit += hit
        total_lines += len(state)
        hit_toggles, all_toggles = toggles.get(source, (0, 0))
        toggle = f"{100.0 * hit_toggles / all_toggles:8.1f}" if all_toggles else "       -"
        print(f"{source:34s} {hit:6d}/{len(state):<6d} {100.0 * hit / len(state):6.1f} {toggle}")
    for source in sorted(excluded):
        print(f"{source:34s} {'excluded':>13s}  {excluded[source]}")
    for source in sorted(set(line_state) - set(sources) - set(excluded)):
        failures.append(f"{source} has coverage points but is not in rtl/")

    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    print(f"{'total':34s} {total_hit:6d}/{total_lines:<6d} {percent:6.1f}   target {args.target:.0f} %")
    if args.uncovered:
        with open(args.uncovered, "w") as handle:
            for source in sorted(line_state):
                missed = sorted(number for number, hit in line_state[source].items() if not hit)
                if missed:
                    handle.write(f"{source}: {' '.join(map(str, missed))}\n")
    if percent < args.target:
        failures.append(f"line coverage {percent:.1f} % is below the {args.target:.0f} % target")
    if failures:
        print("COVERAGE FAIL")
        for failure in failures:
            print("  " + failure)
        return 1
    print(f"COVERAGE PASS {percent:.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
