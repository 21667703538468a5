#!/usr/bin/env python3
"""LUT levels ahead of every register and block RAM input of a synthesized ECP5 netlist.

usage: lut_depth.py NETLIST_JSON [--out REPORT] [--from LEVEL] [--worst COUNT]

The netlist is the Yosys JSON of synth_ecp5 (build/synth/qf_card_top.json), read before
nextpnr packs it. The report goes to standard output unless --out names a file.
"""
import argparse
import collections
import json
import re
import sys

# depths are counted in eighths of a LUT level, so a carry step stays an integer
LEVEL = 8
CARRY_STEP = 1

# combinational cells and the inputs behind each output
LUT_INPUTS = ("A", "B", "C", "D")
CARRY_LOW = ("A0", "B0", "C0", "D0")
CARRY_HIGH = ("A1", "B1", "C1", "D1")

# cells whose outputs start paths and whose inputs end them, by the port that clocks them
REGISTERS = {"TRELLIS_FF": "CLK", "IDDRX1F": "SCLK", "IDDRX2F": "SCLK", "ODDRX1F": "SCLK",
             "ODDRX2F": "SCLK"}
BLOCK_RAMS = {"DP16KD"}
IO_AND_CLOCK = {"TRELLIS_IO", "$_TBUF_", "DELAYF", "DCCA", "CLKDIVF", "ECLKSYNCB", "EHXPLLL",
                "USRMCLK"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI", "ECLKI", "CLKFB",
               "USRMCLKI"}
# hierarchy records that flatten leaves behind, with no connections
SCOPES = {"$scopeinfo"}
HANDLED = sorted({"LUT4", "CCU2C", "TRELLIS_DPR16X4"} | set(REGISTERS) | BLOCK_RAMS | IO_AND_CLOCK
                 | SCOPES)


def fail(message):
    sys.exit(f"lut_depth: {message}")


def load(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict):
        fail(f"{path} is not a Yosys JSON netlist")
    tops = [module for module in modules.values() if "top" in module.get("attributes", {})]
    if not tops:
        tops = [module for module in modules.values() if module.get("cells")]
    if len(tops) != 1 or not tops[0].get("cells"):
        fail(f"{path} has no single top module with cells")
    return tops[0]


def check_cells(module):
    for name, cell in module["cells"].items():
        kind = cell.get("type")
        if kind not in HANDLED:
            fail(f"cell {name} has type {kind}, which is not handled (handled: {', '.join(HANDLED)})")
        directions = cell.get("port_directions", {})
        for port in cell.get("connections", {}):
            if port not in directions:
                fail(f"cell {name} ({kind}) has no direction for port {port}")
        known = {"$scopeinfo": set(),
                 "LUT4": set(LUT_INPUTS) | {"Z"},
                 "CCU2C": set(CARRY_LOW) | set(CARRY_HIGH) | {"CIN", "S0", "S1", "COUT"},
                 "TRELLIS_DPR16X4": {"DI", "WAD", "WRE", "WCK", "RAD", "DO"}}.get(kind)
        if known is not None and not set(cell["connections"]) <= known:
            extra = ", ".join(sorted(set(cell["connections"]) - known))
            fail(f"cell {name} ({kind}) has ports this script does not model: {extra}")


def public_names(module):
    names = collections.defaultdict(list)
    for name, wire in module.get("netnames", {}).items():
        if wire.get("hide_name"):
            continue
        bits = wire["bits"]
        offset = wire.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit].append(name if len(bits) == 1 else f"{name}[{index + offset}]")
    return names


# names that Yosys made up from the cells around a net, rather than the RTL's own
MADE_UP = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)_")


def rtl_name(names, bit):
    own = [name for name in names.get(bit, []) if not MADE_UP.search(name)]
    return min(own, key=len) if own else None


def scope_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def source_file(cell):
    return cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]


class Registers:
    """The RTL name of each flip-flop, which places it in its unit.

    Yosys names a flip-flop after one of the nets on its output, and that can be the port of
    the unit that it drives. Of those nets the one declared in the scope whose flip-flops
    mostly come from the flip-flop's own source file is taken.
    """

    def __init__(self, module, names):
        self.names = names
        votes = collections.defaultdict(collections.Counter)
        for name, cell in module["cells"].items():
            if cell["type"] == "TRELLIS_FF" and source_file(cell):
                votes[scope_of(name)][source_file(cell)] += 1
        self.files = {scope: counts.most_common(1)[0][0] for scope, counts in votes.items()}

    def name(self, cell):
        if cell["type"] != "TRELLIS_FF":
            return None
        bits = [bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int)]
        own = [name for name in self.names.get(bits[0], []) if not MADE_UP.search(name)] if bits else []
        for candidate in sorted(own, key=len):
            if self.files.get(scope_of(candidate)) == source_file(cell):
                return candidate
        return None


def unit_of(cell_name):
    # the last part is the cell's own name, never a unit
    scopes = cell_name.split(".")[:-1]
    if not scopes:
        return "top"
    if scopes[0].startswith(("g_lane[", "ports")):
        return ".".join(scopes[:3])
    return scopes[0]


class Depths:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.inputs = set()
        for name, port in module.get("ports", {}).items():
            if port["direction"] in ("input", "inout"):
                self.inputs.update(bit for bit in port["bits"] if isinstance(bit, int))
        self.depth = {}
        self.previous = {}
        self.undriven = set()

    def port_bits(self, cell_name, ports):
        connections = self.cells[cell_name]["connections"]
        return [bit for port in ports for bit in connections.get(port, []) if isinstance(bit, int)]

    def arcs(self, bit):
        """Inputs of the cell driving bit, each with the depth that it adds, or None at a start."""
        if bit not in self.driver:
            return None
        name, port = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "LUT4":
            return [(source, LEVEL) for source in self.port_bits(name, LUT_INPUTS)]
        if kind == "TRELLIS_DPR16X4":
            # the read is the LUT itself, a level even when the address is constant
            return [(source, LEVEL) for source in self.port_bits(name, ["RAD"])] or [(None, LEVEL)]
        if kind == "CCU2C":
            entry = CARRY_LOW if port == "S0" else CARRY_LOW + CARRY_HIGH
            arcs = [(source, LEVEL) for source in self.port_bits(name, entry)]
            for source in self.port_bits(name, ["CIN"]):
                upstream = self.driver.get(source)
                chained = upstream is not None and upstream[1] == "COUT" \
                    and self.cells[upstream[0]]["type"] == "CCU2C"
                arcs.append((source, CARRY_STEP if chained else LEVEL))
            return arcs
        return None

    def solve(self, bit):
        if bit in self.depth:
            return self.depth[bit]
        stack = [bit]
        visiting = set()
        while stack:
            top = stack[-1]
            if top in self.depth:
                stack.pop()
                continue
            arcs = self.arcs(top)
            if arcs is None:
                if top not in self.driver and top not in self.inputs:
                    self.undriven.add(top)
                self.depth[top] = 0
                self.previous[top] = None
                stack.pop()
                continue
            waiting = [source for source, _ in arcs if source is not None and source not in self.depth]
            if waiting:
                if top in visiting:
                    fail(f"combinational loop through {self.driver[top][0]}")
                visiting.add(top)
                stack.extend(waiting)
                continue
            best = (0, None)
            for source, step in arcs:
                total = (self.depth[source] if source is not None else 0) + step
                if total > best[0]:
                    best = (total, source)
            self.depth[top], self.previous[top] = best
            visiting.discard(top)
            stack.pop()
        return self.depth[bit]

    def start(self, bit):
        while self.previous.get(bit) is not None:
            bit = self.previous[bit]
        return bit

    def chain(self, bit):
        steps = []
        while bit is not None:
            if bit in self.driver:
                name, port = self.driver[bit]
                steps.append((self.depth[bit], name, self.cells[name]["type"], port))
            else:
                steps.append((0, None, "port" if bit in self.inputs else "undriven", bit))
            bit = self.previous[bit]
        return list(reversed(steps))


def clock_domains(module, names):
    """Domain of each clock net: its top-level name, or any name that it carries."""
    domains = {}

    def domain(bit):
        if not isinstance(bit, int):
            return "constant"
        if bit not in domains:
            carried = names.get(bit, [])
            top_level = sorted((name for name in carried if "." not in name), key=len)
            anywhere = sorted(carried, key=len)
            domains[bit] = (top_level or anywhere or [f"net {bit}"])[0]
        return domains[bit]
    return domain


def clock_port(cell, port):
    kind = cell["type"]
    if kind in REGISTERS:
        return REGISTERS[kind]
    if kind == "TRELLIS_DPR16X4":
        return "WCK"
    if kind == "DP16KD":
        width = str(cell.get("parameters", {}).get("DATA_WIDTH_A", "18"))
        wide = width in ("36", format(36, "032b"))
        # in the 36-bit organization both halves of the write word enter at the port A clock
        if wide and port.startswith("DI"):
            return "CLKA"
        match = re.match(r"(DI|AD|CS|CE|OCE|WE|RST)([AB])", port)
        return "CLK" + match.group(2) if match else None
    return None


def end_points(module, depths, domain, registers):
    ends = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in ("LUT4", "CCU2C") or kind in SCOPES:
            continue
        register = registers.name(cell)
        unit = unit_of(register or name)
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port in CLOCK_PORTS:
                continue
            if kind == "TRELLIS_DPR16X4" and port == "RAD":
                continue
            clock = clock_port(cell, port)
            clock_bits = cell["connections"].get(clock, []) if clock else []
            where = domain(clock_bits[0]) if clock_bits else "unclocked"
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = f"{port}[{index}]" if len(bits) > 1 else port
                    ends.append((depths.solve(bit), name, label, where, unit, bit, register))
    for name, port in module.get("ports", {}).items():
        if port["direction"] not in ("output", "inout"):
            continue
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                ends.append((depths.solve(bit), label, "pin", "pins", "top", bit, None))
    return ends


def levels(depth):
    return f"{depth / LEVEL:.3f}".rstrip("0").rstrip(".")


def table(handle, title, groups, first, last):
    columns = list(range(first, last + 1))
    width = max([len(title)] + [len(key) for key in groups]) + 2
    handle.write(f"\n{title:<{width}}" + "".join(f"{column:>7}" for column in columns)
                 + f"{'ends':>9}{'deepest':>9}\n")
    rows = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
    for key, (counts, deepest, total) in rows:
        if deepest // LEVEL < first:
            continue
        handle.write(f"{key:<{width}}" + "".join(f"{counts.get(column, 0):>7}" for column in columns)
                     + f"{total:>9}{levels(deepest):>9}\n")


def write_chain(handle, depths, names, bit):
    steps = depths.chain(bit)
    index = 0
    while index < len(steps):
        depth, cell, kind, port = steps[index]
        if cell is None:
            label = min(names.get(port, [f"bit {port}"]), key=len)
            handle.write(f"      {levels(depth):>6}  {kind} {label}\n")
            index += 1
            continue
        if kind == "CCU2C":
            run = index
            while run + 1 < len(steps) and steps[run + 1][2] == "CCU2C":
                run += 1
            if run > index:
                handle.write(f"      {levels(steps[run][0]):>6}  {cell} .. {steps[run][1]}"
                             f" (carry, {run - index + 1} CCU2C)\n")
                index = run + 1
                continue
        start = "" if index else ", start"
        signal = rtl_name(names, depths.cells[cell]["connections"][port][0])
        signal = f" = {signal}" if signal else ""
        handle.write(f"      {levels(depth):>6}  {cell}.{port} ({kind}{start}){signal}\n")
        index += 1


def report(handle, path, module, first, worst):
    names = public_names(module)
    depths = Depths(module)
    domain = clock_domains(module, names)
    ends = end_points(module, depths, domain, Registers(module, names))
    if not ends:
        fail(f"{path} has no register, block RAM or pin to end a path at")
    deepest = max(end[0] for end in ends)
    last = max(first, deepest // LEVEL)

    handle.write(f"lut depth of {path}: a LUT4 is one level, a CCU2C carry chain one level on "
                 f"entry and {levels(CARRY_STEP)} per further carry cell\n")
    cells = collections.Counter(cell["type"] for cell in module["cells"].values())
    handle.write("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(cells.items())) + "\n")
    handle.write(f"end points: {len(ends)} register, block RAM, LUT RAM write, I/O and clock cell "
                 f"inputs and output pins, deepest {levels(deepest)} levels\n")
    if depths.undriven:
        handle.write(f"undriven bits taken as level 0: {len(depths.undriven)}\n")

    overall = collections.Counter(end[0] // LEVEL for end in ends)
    handle.write("\nend points by whole levels (a depth is counted in the level below it)\n")
    for level in range(0, deepest // LEVEL + 1):
        handle.write(f"  {level:>3} {overall.get(level, 0):>8}\n")

    by_domain = {}
    by_unit = {}
    for depth, name, port, where, unit, bit, register in ends:
        for groups, key in ((by_domain, where), (by_unit, unit)):
            counts, most, total = groups.get(key, (collections.Counter(), 0, 0))
            if depth // LEVEL >= first:
                counts[depth // LEVEL] += 1
            groups[key] = (counts, max(most, depth), total + 1)
    table(handle, "clock domain", by_domain, first, last)
    table(handle, "unit", by_unit, first, last)

    # End points whose deepest paths leave the same start are one cone. Copies of a cone
    # in generate loops differ only in their indices, so they are folded too.
    cones = collections.defaultdict(list)
    for end in ends:
        start = depths.start(end[5])
        name = rtl_name(names, start) or depths.driver.get(start, (f"bit {start}",))[0]
        cones[re.sub(r"\[\d+\]", "[*]", name)].append(end)
    shown = []
    for members in cones.values():
        members.sort(key=lambda end: (-end[0], end[1], end[2]))
        units = len({end[4] for end in members if end[0] // LEVEL >= first})
        deep = sum(1 for end in members if end[0] // LEVEL >= first)
        shown.append((members[0], deep, units))
    shown.sort(key=lambda item: (-item[0][0], -item[1], item[0][1], item[0][2]))
    handle.write(f"\n{worst} deepest cones, by the start of their deepest paths with generate "
                 f"indices folded, each shown by its deepest end point\n")
    for (depth, name, port, where, unit, bit, register), deep, units in shown[:worst]:
        signal = f" (register {register})" if register else ""
        handle.write(f"\n  {levels(depth)} levels to {name}.{port}{signal}, {where}, {unit}")
        if deep:
            handle.write(f", {deep} end points of {first} levels or more in {units} unit"
                         f"{'' if units == 1 else 's'}")
        handle.write("\n")
        write_chain(handle, depths, names, bit)


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0],
                                     epilog=f"cell types handled: {', '.join(HANDLED)}")
    parser.add_argument("netlist")
    parser.add_argument("--out")
    parser.add_argument("--from", dest="first", type=int, default=7)
    parser.add_argument("--worst", type=int, default=30)
    args = parser.parse_args()

    module = load(args.netlist)
    check_cells(module)
    if args.out:
        with open(args.out, "w") as handle:
            report(handle, args.netlist, module, args.first, args.worst)
    else:
        report(sys.stdout, args.netlist, module, args.first, args.worst)


if __name__ == "__main__":
    main()
