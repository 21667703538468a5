#!/usr/bin/env python3
"""Planted faults: draw them into the table, or run them and require each to be caught.

usage:
  mutants.py draw TABLE FILE CHECK COUNT SEED   append COUNT rows drawn from FILE
  mutants.py run TABLE [ID ...]                 plant each fault in a copy and run its check

A row holds the line's text at draw time, so the fault follows the line when it moves.
A row whose line can no longer be found fails the run until the row is updated by hand
to the rewritten line with the same operator.
"""
import csv
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# fixed list of operators: name -> (pattern, replacement function)
SV_OPERATORS = {
    "eq_to_ne": (r"==", lambda m: "!="),
    "ne_to_eq": (r"!=", lambda m: "=="),
    "land_to_lor": (r"&&", lambda m: "||"),
    "lor_to_land": (r"\|\|", lambda m: "&&"),
    "and_to_or": (r"(?<=[\w)\]] )&(?= [\w(~!])", lambda m: "|"),
    "or_to_and": (r"(?<=[\w)\]] )\|(?= [\w(~!])", lambda m: "&"),
    "plus_to_minus": (r"(?<=[\w)\]] )\+(?= [\w(])", lambda m: "-"),
    "minus_to_plus": (r"(?<=[\w)\]] )-(?= [\w(])", lambda m: "+"),
    "xor_to_or": (r"(?<=[\w)\]] )\^(?= [\w(])", lambda m: "|"),
    "flip_bit": (r"1'b[01]", lambda m: "1'b0" if m.group(0) == "1'b1" else "1'b1"),
    "drop_not": (r"[~!](?=[\w(])", lambda m: ""),
    "drop_assign": (r"\S[^;]*<=[^;]*;", lambda m: ";"),
}
LPF_OPERATORS = {
    "halve_frequency": (r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([0-9.]+)",
                        lambda m: m.group(1) + f"{float(m.group(2)) / 2:g}"),
    "lvds_to_lvcmos": (r"IO_TYPE=LVDS\b", lambda m: "IO_TYPE=LVCMOS25"),
    "lvcmos25_to_33": (r"IO_TYPE=LVCMOS25\b", lambda m: "IO_TYPE=LVCMOS33"),
    "move_site": (r'SITE\s+"([A-Z]+)([0-9]+)"',
                  lambda m: f'SITE "{m.group(1)}{int(m.group(2)) % 20 + 1}"'),
}
FIELDS = ["id", "file", "line", "operator", "check", "text"]


def operators_for(path):
    return LPF_OPERATORS if path.endswith(".lpf") else SV_OPERATORS


def is_code(line, path):
    stripped = line.strip()
    if not stripped:
        return False
    if path.endswith(".lpf"):
        return not stripped.startswith("#")
    return not stripped.startswith("//") and not stripped.startswith("module") \
        and not re.match(r"(input|output|inout|parameter|localparam)\b", stripped)


def read_table(table):
    if not os.path.isfile(table):
        return []
    with open(table, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def draw(table, path, check, count, seed):
    rows = read_table(table)
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    operators = operators_for(path)
    candidates = []
    for number, line in enumerate(lines, 1):
        if not is_code(line, path):
            continue
        names = [name for name, (pattern, _) in operators.items() if re.search(pattern, line)]
        if names:
            candidates.append((number, line, names))
    if len(candidates) < count:
        sys.exit(f"mutants: only {len(candidates)} candidate lines in {path}")
    chooser = random.Random(f"{path}:{seed}")
    taken = {(row["file"], row["text"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    added = 0
    while added < count:
        number, line, names = chooser.choice(candidates)
        if (path, line) in taken:
            continue
        taken.add((path, line))
        rows.append({"id": f"M{next_id}", "file": path, "line": str(number),
                     "operator": chooser.choice(sorted(names)), "check": check,
                     "text": line})
        next_id += 1
        added += 1
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def plant(row, work):
    target = os.path.join(work, row["file"])
    with open(target) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, line in enumerate(lines) if line == row["text"]]
    if not matches:
        return f"line not found: {row['text'].strip()}"
    index = min(matches, key=lambda i: abs(i + 1 - int(row["line"])))
    pattern, replace = operators_for(row["file"])[row["operator"]]
    changed, done = re.subn(pattern, replace, lines[index], count=1)
    if done == 0 or changed == lines[index]:
        return f"operator {row['operator']} does not apply any more"
    lines[index] = changed
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run(table, wanted):
    rows = [row for row in read_table(table) if not wanted or row["id"] in wanted]
    if not rows:
        print("mutants: no rows to run")
        return 1
    base = os.path.join(ROOT, "build", "mutants")
    caught = 0
    for row in rows:
        work = os.path.join(base, row["id"])
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(ROOT, work, symlinks=True,
                        ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        os.makedirs(os.path.join(work, "build"), exist_ok=True)
        problem = plant(row, work)
        if problem:
            print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}: cannot plant, {problem}")
            continue
        log_path = os.path.join(base, row["id"] + ".log")
        limit = int(os.environ.get("MUTANT_TIMEOUT", "900"))
        with open(log_path, "w") as log:
            try:
                code = subprocess.run(["bash", "-c", row["check"]], cwd=work, stdout=log,
                                      stderr=subprocess.STDOUT, timeout=limit).returncode
            except subprocess.TimeoutExpired:
                code = None
        # a check that ran out of time decided nothing, so it does not count as a catch
        if code is None:
            verdict = f"undecided, time-out after {limit} s"
        elif code == 0:
            verdict = "NOT caught"
        else:
            verdict = f"caught (exit {code})"
        caught += code is not None and code != 0
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}: {verdict} by `{row['check']}`")
    print(f"{caught} of {len(rows)} planted faults caught")
    return 0 if caught == len(rows) else 1


def main():
    if len(sys.argv) >= 7 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]), sys.argv[6])
        return 0
    if len(sys.argv) >= 3 and sys.argv[1] == "run":
        return run(sys.argv[2], set(sys.argv[3:]))
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
