#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the loads that follow one two-flop synchronizer "
                                                 "enabled from its first stage, as a bad input for the crossing check")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="synchronizer instance, for example ports.g_port[0].enable_tx_sync")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    top = next(module for module in design["modules"].values() if int(module.get("attributes", {}).get("top", "0"), 2))
    cells = top["cells"]
    readers = {}
    for name, cell in cells.items():
        for pin, connected in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in connected:
                    readers.setdefault(bit, []).append(name)

    # the clock enables that a LUT makes from the second stage take the first stage instead
    firsts = [name for name, cell in cells.items()
              if cell["type"] == "TRELLIS_FF" and name.startswith(args.instance + ".meta_")]
    moved = 0
    for first in firsts:
        early = cells[first]["connections"]["Q"][0]
        for second in [r for r in readers.get(early, []) if cells[r]["type"] == "TRELLIS_FF"]:
            strobes = {cells[r]["connections"]["Z"][0] for r in readers.get(cells[second]["connections"]["Q"][0], [])
                       if cells[r]["type"] == "LUT4"}
            for cell in cells.values():
                if cell["type"] == "TRELLIS_FF" and cell["connections"].get("CE", [None])[0] in strobes:
                    cell["connections"]["CE"] = [early]
                    moved += 1
    if moved == 0:
        print(f"no load enabled from {args.instance}")
        return 1
    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print(f"{args.instance}: {moved} loads enabled from the first stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
