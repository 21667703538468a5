#!/usr/bin/env python3
"""Disconnect unread carry-outs and marked carry-ins of the CCU2C cells.

usage: trim_carry.py NETLIST_JSON PNR_JSON

The trimmed copy for nextpnr is written to PNR_JSON; the netlist itself stays as Yosys
wrote it for the simulations and checks that read it, because Yosys rejects an output
connected to "x". nextpnr-ecp5 ends each carry chain whose last carry-out
is connected to a net with a pass-out CCU2C, two logic cells, even when nothing reads that
net, and Yosys leaves the carry-out of every adder connected. An unread carry-out is set to
"x", which nextpnr reads as unconnected. The same is done to the carry-in of a CCU2C with the
attribute ccu2c_carry_start (flow/ecp5_alu.v), which makes its own carry and whose carry-in
Yosys ties low, so that nextpnr does not put a feed-in cell ahead of it.
"""
import collections
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    path, out_path = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        netlist = json.load(handle)

    modules = [module for module in netlist.get("modules", {}).values() if module.get("cells")]
    if not modules:
        sys.exit(f"trim_carry: no module with cells in {path}")

    carries = 0
    trimmed = 0
    starts = 0
    for module in modules:
        readers = collections.Counter()
        for cell in module["cells"].values():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    readers.update(bit for bit in bits if not isinstance(bit, str))
        for port in module.get("ports", {}).values():
            if port["direction"] != "input":
                readers.update(bit for bit in port["bits"] if not isinstance(bit, str))

        for cell in module["cells"].values():
            if cell["type"] != "CCU2C":
                continue
            carries += 1
            if "ccu2c_carry_start" in cell.get("attributes", {}):
                cell["connections"]["CIN"] = ["x"]
                starts += 1
            if "COUT" not in cell.get("port_directions", {}):
                sys.exit("trim_carry: a CCU2C has no port direction for COUT")
            bits = cell["connections"].get("COUT", [])
            if len(bits) == 1 and not isinstance(bits[0], str) and readers[bits[0]] == 0:
                cell["connections"]["COUT"] = ["x"]
                trimmed += 1

    with open(out_path, "w") as handle:
        json.dump(netlist, handle)
    print(f"trim_carry: {trimmed} unread carry-outs and {starts} marked carry-ins of {carries} CCU2C "
          "disconnected")


if __name__ == "__main__":
    main()
