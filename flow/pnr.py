#!/usr/bin/env python3
"""Place and route the synthesized design on several seeds side by side and summarize.

Each seed is its own stage: it reruns only when the netlist, constraints, options or
tools change. The first seed is packed into a bitstream once it has routed, and the run
fails unless every clock meets its frequency.
"""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_seed(args, seed):
    out = os.path.join(args.out, f"seed{seed}")
    os.makedirs(out, exist_ok=True)
    plan = os.path.join(ROOT, "flow", "floorplan.py")
    command = ["env", f"QF_FLOORPLAN={args.floorplan}", f"QF_FLOORPLAN_OUT={out}/floorplan.json",
               "nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", str(args.speed),
               "--json", args.json, "--lpf", args.lpf, "--seed", str(seed),
               "--placer", args.placer, "--router", args.router, "--router2-alt-weights", "--timing-allow-fail",
               "--report", f"{out}/report.json", "--detailed-timing-report", "--write", f"{out}/routed.json",
               "--placed-svg", f"{out}/placed.svg", "--textcfg", f"{out}/design.config",
               "--log", f"{out}/nextpnr.log", "-q"]
    if args.floorplan != "none":
        command += ["--pre-place", plan]
    # nextpnr 0.11.1 sizes HeAP's attempts per cell as the cell count squared in an int, which
    # overflows on the card and leaves 10,000 attempts, too few for its regions. 0 removes the
    # limit, so a cell that cannot be placed holds the run until it is stopped.
    if args.placer == "heap":
        command += ["--placer-heap-cell-placement-timeout", "0"]
    if not args.timing_driven:
        command.append("--no-tmdriv")
    stage = [sys.executable, os.path.join(ROOT, "flow", "stage.py"), f"pnr-s{args.speed}-seed{seed}",
             os.path.join(args.out, "stamps"), "--in", args.json, args.lpf, plan,
             os.path.join(ROOT, "build", "tool_versions.txt"),
             "--out", f"{out}/nextpnr.log", "--"] + command
    result = subprocess.run(stage, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return seed, result.returncode, out


def unrouted_globals(text):
    """Clock nets that were promoted to a primary clock net but never routed on one.

    nextpnr leaves such a net out of general routing too, so its loads get no clock."""
    promoted = re.findall(r"promoting clock net (\S+) to global network", text)
    routed = set(re.findall(r"routing clock net (\S+) using global \d+", text))
    return [net for net in promoted if net not in routed and f"$glbnet${net}" not in routed]


def parse_log(path):
    text = open(path, errors="replace").read() if os.path.isfile(path) else ""
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    utilisation = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
    complete = "Program finished normally" in text or bool(re.search(r"Info: Program finished", text))
    # a run stopped before routing finished has only the placer's estimates
    if "Routing complete" not in text:
        complete = False
    problems = re.findall(r"(\d+ Hold/min time violations.*)", text)
    problems += [f"clock net {net} has no primary clock net" for net in unrouted_globals(text)]
    return clocks, utilisation, complete, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--speed", type=int, default=8)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--placer", choices=("heap", "static"))
    # router1 stalls on the card. router2 with its default weights turned and diverged after
    # seven to ten iterations on every seed of 5cd97ed, and with the alternate weights kept
    # falling for about forty iterations on the same placement.
    parser.add_argument("--router", default="router2")
    # Timing-driven placement left about a third more overused wires at every router2
    # iteration than placement by wirelength alone, so the card is placed by wirelength
    # until it routes.
    parser.add_argument("--timing-driven", action="store_true")
    # regions: every unit in its region and the block RAMs bound (flow/floorplan.py);
    # rams: the block RAMs bound only; none: the placer alone. HeAP places the card in its
    # regions in about 10 minutes, but router2 stalled at about 21,000 overused wires on that
    # placement against 4,116 at the same iteration without regions
    # (runs/2026-12-22-floorplan-heap.md), so rams stays the default.
    parser.add_argument("--floorplan", choices=("regions", "rams", "none"), default="rams")
    args = parser.parse_args()
    # HeAP clamps every cell to its region in each solve, where the static placer applies regions
    # only in its final legalisation. With the block RAMs bound, the HeAP placement of 3ff636f
    # routed in 3,209 router2 iterations and three static placements turned between 800 and
    # 2,100 overused wires (runs/2026-12-22-routed-card-3ff636f.md).
    if args.placer is None:
        args.placer = "heap"
    os.makedirs(args.out, exist_ok=True)

    with ThreadPoolExecutor(max_workers=len(args.seeds)) as pool:
        results = list(pool.map(lambda seed: run_seed(args, seed), args.seeds))

    placement = "timing-driven" if args.timing_driven else "by wirelength"
    lines = [f"# speed grade {args.speed}, placer {args.placer}, {placement}, floorplan {args.floorplan}", ""]
    all_met = True
    for seed, code, out in results:
        clocks, utilisation, complete, problems = parse_log(f"{out}/nextpnr.log")
        met = code == 0 and complete and clocks and all(v[1] == "PASS" for v in clocks.values()) and not problems
        all_met &= bool(met)
        lines.append(f"## seed {seed}: {'met' if met else 'NOT met'} (nextpnr exit {code})")
        if not complete:
            lines.append("    routing did not finish: the figures below are the placer's estimates")
        for name, (fmax, verdict, target) in sorted(clocks.items()):
            lines.append(f"    {name:40s} {fmax:8.2f} MHz  target {target:7.2f}  {verdict}")
        if not clocks:
            lines.append("    no timing figures in the log")
        for line in problems:
            lines.append(f"    {line}")
        if seed == args.seeds[0]:
            for name, used, total, percent in utilisation:
                lines.append(f"    {name:20s} {used:>7s} / {total:>7s}  {percent}%")
        lines.append("")
    summary = "\n".join(lines)
    open(os.path.join(args.out, "summary.txt"), "w").write(summary + "\n")
    print(summary)

    first = os.path.join(args.out, f"seed{args.seeds[0]}")
    if os.path.isfile(f"{first}/placed.svg"):
        regions = ["--regions", f"{first}/floorplan.json"] if os.path.isfile(f"{first}/floorplan.json") else []
        subprocess.run([sys.executable, os.path.join(ROOT, "flow", "placement_png.py"),
                        f"{first}/placed.svg", f"{first}/placed.png"] + regions, check=True)
    if os.path.isfile(f"{first}/design.config"):
        subprocess.run(["ecppack", "--compress", f"{first}/design.config", f"{first}/qf_card.bit"], check=True)
        print(f"bitstream: {first}/qf_card.bit")
    return 0 if all_met else 1


if __name__ == "__main__":
    sys.exit(main())
