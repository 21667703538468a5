#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one two-flop synchronizer bypassed, as a bad input for the crossing check")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="synchronizer instance, for example link0_rx.epoch_sync")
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

    # the consumers of each second stage read the synchronizer input instead
    replaced = 0
    for name, cell in list(cells.items()):
        if cell["type"] != "TRELLIS_FF" or not name.startswith(args.instance + ".meta_"):
            continue
        source = cell["connections"]["DI"][0]
        stages = [r for r in readers.get(cell["connections"]["Q"][0], []) if cells[r]["type"] == "TRELLIS_FF"]
        for stage in stages:
            output = cells[stage]["connections"]["Q"][0]
            for reader in readers.get(output, []):
                for pin, connected in cells[reader]["connections"].items():
                    if cells[reader]["port_directions"].get(pin) == "input":
                        cells[reader]["connections"][pin] = [source if bit == output else bit for bit in connected]
                        replaced += connected.count(output)
    if replaced == 0:
        print(f"no synchronizer {args.instance} found")
        return 1
    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print(f"{args.instance}: {replaced} reads moved ahead of the synchronizer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
