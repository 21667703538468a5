#!/usr/bin/env python3
"""Fail on a synthesis run that shows latches, undriven nets, black boxes or an error.

usage: check_synth.py YOSYS_LOG STAT_TXT
"""
import re
import sys

LOG_PATTERNS = [
    (re.compile(r"^Latch inferred for signal", re.M), "latch inferred"),
    (re.compile(r"is used but has no driver"), "undriven net"),
    (re.compile(r"multiple conflicting drivers"), "conflicting drivers"),
    (re.compile(r"^ERROR", re.M), "error"),
]
# every cell of the mapped netlist must be an ECP5 primitive; a tristate buffer on a top-level
# inout is left to nextpnr, which folds it into the pin's I/O cell
PRIMITIVES = re.compile(r"^(\$_TBUF_|TRELLIS_\w+|LUT4|CCU2C|L6MUX21|PFUMX|DP16KD|PDPW16KD|MULT18X18D|ALU54B|"
                        r"EHXPLLL|ECLKSYNCB|CLKDIVF|DELAYF|DELAYG|IDDRX1F|IDDRX2F|ODDRX1F|ODDRX2F|"
                        r"USRMCLK|DCCA|DCSC|GSR|SGSR|OSCG|BB|IB|OB|OBZ)$")


def main():
    log_text = open(sys.argv[1], errors="replace").read()
    if "End of script" not in log_text:
        print("synthesis log is incomplete")
        return 1
    problems = []
    for pattern, label in LOG_PATTERNS:
        for match in pattern.finditer(log_text):
            start = log_text.rfind("\n", 0, match.start()) + 1
            problems.append(f"{label}: {log_text[start:log_text.find(chr(10), match.end())].strip()}")
    stat = open(sys.argv[2], errors="replace").read()
    top = stat.split("=== design hierarchy ===")[0]
    cells = re.findall(r"^\s+(\d+) {3}(\S+)$", top, re.M)
    if not cells:
        problems.append("no cell counts in the statistics")
    for count, cell in cells:
        if not PRIMITIVES.match(cell):
            problems.append(f"cell that is not a device primitive: {count} x {cell}")
    for problem in problems[:40]:
        print(problem)
    print(f"{len(problems)} synthesis problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
