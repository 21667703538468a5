#!/usr/bin/env python3
"""Time each unit alone, out of context, a third faster than its clock.

Units and their clock ports come from flow/ooc_units.csv. Each unit runs as a stage of its
own, side by side, and the figures go to OUT/summary.txt.
"""
import argparse
import csv
import glob
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["rtl/common", "rtl/link", "rtl/core", "rtl/lane", "rtl/eth", "rtl/top"]


def sources():
    files = []
    for folder in SOURCES:
        files += sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
    return files


def run_unit(row, out_root, speed):
    unit = row["unit"]
    out = os.path.join(out_root, unit)
    os.makedirs(out, exist_ok=True)
    clocks = [item.split(":") for item in row["clocks"].split()]
    pre_pack = os.path.join(out, "clocks.py")
    with open(pre_pack, "w") as handle:
        for port, mhz in clocks:
            handle.write(f'ctx.addClock("{port}", {float(mhz)})\n')
    files = sources()
    script = os.path.join(out, "synth.ys")
    with open(script, "w") as handle:
        primitives = os.path.join(subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                                                 text=True, check=True).stdout.strip(), "ecp5", "cells_bb.v")
        stubs = " ".join(os.path.join(ROOT, name) for name in (row.get("stubs") or "").split())
        # a unit measured with stand-ins for its I/O cells takes them instead of the black boxes
        library = stubs if stubs else f"--empty-blackboxes -v {primitives}"
        handle.write(f"read_slang {library} {' '.join(files)} --top {unit}\n")
        # the copies of the domain resets are kept as on the card (flow/keep_resets.tcl)
        handle.write("proc\nsetattr -set keep 1 w:*.rst_copy %ci1 c:* %i\n")
        # the same adder and flip-flop mapping as the card (flow/synth.tcl)
        handle.write(f"synth_ecp5 -nowidelut -top {unit} -run begin:map_gates\n")
        handle.write(f"techmap -map {os.path.join(ROOT, 'flow', 'ecp5_alu.v')}\n")
        handle.write(f"synth_ecp5 -nowidelut -top {unit} -run map_gates:map_ffs\n")
        handle.write("opt_clean\n")
        handle.write("dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 "
                     "-cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x -mince 4 -minsrst 8\n")
        handle.write(f"synth_ecp5 -nowidelut -top {unit} -run map_ffs: -json {out}/{unit}.json\n")
        handle.write(f"tee -o {out}/stat.txt stat\n")
    stage = [sys.executable, os.path.join(ROOT, "flow", "stage.py")]
    synth = subprocess.run(stage + [f"ooc-synth-{unit}", os.path.join(out_root, "stamps"),
                                    "--in", *files, script, os.path.join(ROOT, "flow", "ecp5_alu.v"),
                                    "--out", f"{out}/{unit}.json", "--",
                                    "yosys", "-q", "-l", f"{out}/yosys.log", "-s", script])
    if synth.returncode != 0:
        return unit, "synthesis failed", {}
    trim = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "trim_carry.py"), f"{out}/{unit}.json",
                           f"{out}/{unit}.pnr.json"], capture_output=True, text=True)
    if trim.returncode != 0:
        return unit, "carry trim failed", {}
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", str(speed),
               "--json", f"{out}/{unit}.pnr.json", "--out-of-context", "--placer", row.get("placer") or "static",
               "--pre-pack", pre_pack, "--log", f"{out}/nextpnr.log", "-q",
               "--timing-allow-fail"]
    pnr = subprocess.run(stage + [f"ooc-pnr-{unit}-s{speed}", os.path.join(out_root, "stamps"),
                                  "--in", f"{out}/{unit}.pnr.json", pre_pack,
                                  "--out", f"{out}/nextpnr.log", "--"] + command)
    text = open(f"{out}/nextpnr.log", errors="replace").read() if os.path.isfile(f"{out}/nextpnr.log") else ""
    figures = {m.group(1): (float(m.group(2)), float(m.group(4)))
               for m in re.finditer(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)}
    cells = re.findall(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):\s+(\d+)/", text)
    status = "ok" if pnr.returncode == 0 and figures else f"nextpnr exit {pnr.returncode}"
    return unit, status, {"clocks": figures, "cells": cells}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--speed", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("units", nargs="*")
    args = parser.parse_args()
    with open(os.path.join(ROOT, "flow", "ooc_units.csv"), newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if not args.units or row["unit"] in args.units]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_unit(row, args.out, args.speed), rows))
    lines, failed = [f"# out of context, speed grade {args.speed}"], 0
    for unit, status, data in results:
        lines.append(f"{unit}: {status}")
        for clock, (fmax, target) in sorted(data.get("clocks", {}).items()):
            verdict = "met" if fmax >= target else "short"
            failed += fmax < target
            lines.append(f"    {clock:24s} {fmax:8.2f} MHz against {target:7.2f}  {verdict}")
        for name, count in data.get("cells", []):
            lines.append(f"    {name:24s} {count}")
        failed += status != "ok"
    text = "\n".join(lines)
    open(os.path.join(args.out, "summary.txt"), "w").write(text + "\n")
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
