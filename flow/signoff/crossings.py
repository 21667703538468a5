#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

CONSTANT = "const"
CAPTURE = "capture"

# combinational cells: output pin -> input pins it depends on
COMBINATIONAL = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "LUT2": {"Z": ["A", "B"]},
    "INV": {"Z": ["A"]},
    "PFUMX": {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "DCCA": {"CLKO": ["CLKI", "CE"]},
    "CCU2C": {
        "S0": ["A0", "B0", "C0", "D0", "CIN"],
        "S1": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
        "COUT": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
    },
}

# clock roots: cell type -> output pins that carry a clock
CLOCK_OUTPUTS = {
    "EHXPLLL": ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3"],
    "CLKDIVF": ["CDIVX"],
    "ECLKSYNCB": ["ECLKO"],
}


def bits(cell, pin):
    return cell["connections"].get(pin, [])


def pins_like(cell, prefix):
    pattern = re.compile(re.escape(prefix) + r"\d+$")
    return sorted(pin for pin in cell["connections"] if pattern.match(pin))


def glob(field):
    """Space-separated patterns in which only * is special."""
    patterns = ["^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$" for pattern in field.split()]
    return re.compile("|".join(patterns))


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
        if top is None:
            tops = [name for name, module in modules.items() if int(module.get("attributes", {}).get("top", "0"), 2)]
            if len(tops) != 1:
                raise SystemExit(f"cannot tell the top module of {path}: {tops}")
            top = tops[0]
        if top not in modules:
            raise SystemExit(f"no module {top} in {path}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, connected in cell["connections"].items():
                for index, bit in enumerate(connected):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin))
        self.net_names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.net_names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")

    def net_name(self, bit):
        names = self.net_names.get(bit)
        if not names:
            return f"net{bit}"
        return min(names, key=lambda name: (name.count("."), len(name), name))


class Domains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.problems = []
        self.clock_of_bit = {}

    def clock(self, bit):
        if isinstance(bit, str):
            return None
        if bit in self.clock_of_bit:
            return self.clock_of_bit[bit]
        netlist = self.netlist
        seen = bit
        domain = None
        for _ in range(8):
            source = netlist.driver.get(bit)
            if source is None:
                self.problems.append(f"clock net {netlist.net_name(seen)} has no driver")
                break
            cell_name, pin = source
            if cell_name == "port":
                domain = pin
                break
            cell = netlist.cells[cell_name]
            if pin in CLOCK_OUTPUTS.get(cell["type"], []):
                domain = netlist.net_name(bit)
                break
            if cell["type"] == "DCCA":
                bit = bits(cell, "CLKI")[0]
                continue
            if cell["type"] in ("LUT4", "LUT2", "INV"):
                inputs = [b for p in COMBINATIONAL[cell["type"]]["Z"] for b in bits(cell, p) if not isinstance(b, str)]
                if len(inputs) == 1:
                    bit = inputs[0]
                    continue
            self.problems.append(f"clock net {netlist.net_name(seen)} is driven by logic ({cell['type']} {cell_name})")
            domain = f"derived:{netlist.net_name(seen)}"
            break
        self.clock_of_bit[seen] = domain
        return domain


def stripped(name):
    return re.sub(r"(\[\d+\])+$", "", name)


GENERATED = re.compile(r"^\$|_(LUT4|CCU2C|TRELLIS_FF|PFUMX|L6MUX21)_|_(DO|DI|Z|Q)(_|$)")


def element_name(netlist, cell_name):
    """Register name, or its source line when synthesis has renamed it."""
    cell = netlist.cells[cell_name]
    if cell["type"] == "TRELLIS_FF":
        match = re.match(r"(.*)_TRELLIS_FF_Q(_\d+)?$", cell_name)
        if match and not GENERATED.search(match.group(1)):
            return match.group(1)
        names = [stripped(name) for name in netlist.net_names.get(bits(cell, "Q")[0], [])
                 if not GENERATED.search(stripped(name))]
        if names:
            return min(names, key=lambda name: (name.count("."), len(name), name))
        sources = [part for part in cell.get("attributes", {}).get("src", "").split("|") if not part.startswith("/")]
        line = re.sub(r"[.][0-9.-]+$", "", sources[0].split("/")[-1]) if sources else "unknown"
        return f"{cell_name.split('.')[0]}...{line}"
    if cell["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
        return re.sub(r"(\.\d+)+$", "", cell_name)
    return cell_name


def element_aliases(netlist, cell_name):
    """Every readable name of a register: a table row may use any of them."""
    cell = netlist.cells[cell_name]
    names = {element_name(netlist, cell_name)}
    if cell["type"] == "TRELLIS_FF":
        names.update(stripped(name) for name in netlist.net_names.get(bits(cell, "Q")[0], [])
                     if not GENERATED.search(stripped(name)))
    return names


class Elements:
    """Sequential elements: each has a clock, sink pins (data or async) and output pins."""

    def __init__(self, netlist, domains):
        self.netlist = netlist
        self.domains = domains
        self.items = []
        self.source_of_output = {}
        self.memory_domain = {}
        for name, cell in netlist.cells.items():
            self.add(name, cell)
        self.by_cell = defaultdict(list)
        for item in self.items:
            self.by_cell[item["cell"]].append(item)

    def element(self, name, cell, clock_pin, data, asynchronous, outputs, tag="", memory=()):
        clock_bits = bits(cell, clock_pin)
        if not clock_bits or isinstance(clock_bits[0], str):
            return
        domain = self.domains.clock(clock_bits[0])
        item = {"cell": name, "type": cell["type"], "domain": domain, "data": data,
                "async": asynchronous, "tag": tag, "name": element_name(self.netlist, name) + tag,
                "aliases": {alias + tag for alias in element_aliases(self.netlist, name)},
                "memory": set(memory)}
        self.items.append(item)
        for pin in outputs:
            for bit in bits(cell, pin):
                if not isinstance(bit, str):
                    self.source_of_output[bit] = item

    def add(self, name, cell):
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        if kind == "TRELLIS_FF":
            data = ["DI"]
            if parameters.get("CEMUX", "1").strip() not in ("1", "0"):
                data.append("CE")
            if parameters.get("LSRMODE", "LSR") == "PRLD":
                data.append("M")
            synchronous = parameters.get("SRMODE", "LSR_OVER_CE") != "ASYNC"
            (data if synchronous else []).append("LSR")
            self.element(name, cell, "CLK", data, [] if synchronous else ["LSR"], ["Q"])
        elif kind == "DP16KD":
            # in the 36-bit pseudo dual-port mode port A writes both data halves and port B reads them
            asynchronous = parameters.get("RESETMODE", "SYNC") == "ASYNC"
            wide = any(int(parameters.get(f"DATA_WIDTH_{side}", "0"), 2) == 36 for side in "AB")
            readers = {"B": pins_like(cell, "DOA") + pins_like(cell, "DOB")} if wide else \
                {side: pins_like(cell, f"DO{side}") for side in "AB"}
            writers = {"A": pins_like(cell, "DIA") + pins_like(cell, "DIB")} if wide else \
                {side: pins_like(cell, f"DI{side}") for side in "AB" if bits(cell, f"WE{side}") != ["0"]}
            domains = {self.domains.clock(bits(cell, f"CLK{side}")[0]) for side in writers}
            memory = {(domain, element_name(self.netlist, name) + ":memory") for domain in domains}
            for side, outputs in readers.items():
                control = pins_like(cell, f"AD{side}") + pins_like(cell, f"CS{side}") + [f"CE{side}", f"OCE{side}"]
                reset = [f"RST{side}"]
                self.element(name, cell, f"CLK{side}", control + ([] if asynchronous else reset),
                             reset if asynchronous else [], outputs, tag=":read", memory=memory)
            for side, inputs in writers.items():
                control = pins_like(cell, f"AD{side}") + pins_like(cell, f"CS{side}") + [f"CE{side}", f"WE{side}"]
                self.element(name, cell, f"CLK{side}", inputs + control, [], [], tag=":write")
        elif kind == "TRELLIS_DPR16X4":
            self.element(name, cell, "WCK", ["DI", "WAD", "WRE"], [], [], tag=":write")
            domain = self.domains.clock(bits(cell, "WCK")[0])
            for bit in bits(cell, "DO"):
                self.memory_domain[bit] = (name, {domain})
        elif kind in ("IDDRX1F", "IDDRX2F"):
            self.element(name, cell, "SCLK", ["ALIGNWD"] if "ALIGNWD" in cell["connections"] else [], ["RST"],
                         ["Q0", "Q1", "Q2", "Q3"])
        elif kind == "ODDRX1F":
            self.element(name, cell, "SCLK", ["D0", "D1"], ["RST"], [])
        elif kind == "CLKDIVF":
            self.element(name, cell, "CLKI", ["ALIGNWD"], ["RST"], [])
        elif kind == "ECLKSYNCB":
            self.element(name, cell, "ECLKI", ["STOP"], [], [])
        elif kind == "EHXPLLL":
            self.element(name, cell, "CLKI", [], ["RST"], [])


class Cones:
    def __init__(self, netlist, elements):
        self.netlist = netlist
        self.elements = elements
        self.memo = {}

    def leaf(self, bit):
        """Source tokens of a bit that ends the cone, or None when the cone goes on."""
        netlist = self.netlist
        if isinstance(bit, str):
            return {(CONSTANT, None)}
        item = self.elements.source_of_output.get(bit)
        if item is not None:
            return {(item["domain"], item["name"])}
        source = netlist.driver.get(bit)
        if source is None:
            return {(CONSTANT, None)}
        cell_name, pin = source
        if cell_name == "port":
            return {(f"port:{pin}", pin)}
        cell = netlist.cells[cell_name]
        if cell["type"] == "DELAYF":
            return {(CAPTURE, cell_name)}
        if cell["type"] == "$_TBUF_":
            return {(f"port:{netlist.net_name(bit)}", netlist.net_name(bit))}
        if cell["type"] == "EHXPLLL" and pin == "LOCK":
            return {("async:pll_lock", cell_name)}
        if cell["type"] in COMBINATIONAL or cell["type"] == "TRELLIS_DPR16X4":
            return None
        return {(f"unknown:{cell['type']}", cell_name)}

    def children(self, bit):
        cell_name, pin = self.netlist.driver[bit]
        cell = self.netlist.cells[cell_name]
        if cell["type"] == "TRELLIS_DPR16X4":
            return [b for b in bits(cell, "RAD") if not isinstance(b, str)], self.memory(bit)
        inputs = COMBINATIONAL[cell["type"]].get(pin, [])
        return [b for p in inputs for b in bits(cell, p) if not isinstance(b, str)], set()

    def leaf_bits(self, bit):
        """Bits that end the combinational cone of a bit: register outputs, pins and constants."""
        if isinstance(bit, str) or self.leaf(bit) is not None:
            return {bit}
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if isinstance(current, str) or self.leaf(current) is not None:
                found.add(current)
                continue
            stack.extend(self.children(current)[0])
        return found

    def cells_of_cone(self, bit):
        """Types of the combinational cells between a bit and its leaves."""
        types = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or isinstance(current, str) or self.leaf(current) is not None:
                continue
            seen.add(current)
            types.add(self.netlist.cells[self.netlist.driver[current][0]]["type"])
            stack.extend(self.children(current)[0])
        return types

    def evaluate(self, bit, vectors, full):
        """Truth vector of a bit over the leaf vectors given, one bit per input combination."""
        if isinstance(bit, str):
            return full if bit == "1" else 0
        if bit in vectors:
            return vectors[bit]
        cell_name, pin = self.netlist.driver[bit]
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]

        def value(port):
            return self.evaluate(bits(cell, port)[0], vectors, full)

        if kind in ("LUT4", "LUT2"):
            names = ["A", "B", "C", "D"] if kind == "LUT4" else ["A", "B"]
            inputs = [value(port) for port in names]
            table = cell["parameters"]["INIT"].strip()[::-1]
            result = 0
            for index, entry in enumerate(table):
                if entry != "1":
                    continue
                term = full
                for position, vector in enumerate(inputs):
                    term &= vector if index >> position & 1 else ~vector & full
                result |= term
            vectors[bit] = result
        elif kind == "INV":
            vectors[bit] = ~value("A") & full
        elif kind == "PFUMX":
            select = value("C0")
            vectors[bit] = (select & value("ALUT")) | (~select & full & value("BLUT"))
        elif kind == "L6MUX21":
            select = value("SD")
            vectors[bit] = (select & value("D1")) | (~select & full & value("D0"))
        else:
            raise ValueError(kind)
        return vectors[bit]

    def memory(self, bit):
        name, domains = self.elements.memory_domain[bit]
        return {(domain, element_name(self.netlist, name) + ":memory") for domain in domains}

    def tokens(self, bit):
        if isinstance(bit, str):
            return {(CONSTANT, None)}
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = frozenset(leaf)
                continue
            inputs, extra = self.children(current)
            if not expanded:
                self.memo[current] = frozenset()
                stack.append((current, True))
                stack.extend((child, False) for child in inputs if child not in self.memo)
            else:
                result = set(extra)
                for child in inputs:
                    result |= self.memo.get(child, frozenset())
                self.memo[current] = frozenset(result)
        return self.memo[bit]


def direct_source(netlist, elements, bit):
    item = elements.source_of_output.get(bit)
    return item if item is not None and item["type"] == "TRELLIS_FF" else None


def find_crossings(netlist, elements, cones):
    """Crossings keyed by (source domain, destination domain, name, class).

    A crossing through a memory is named after the memory, any other after its first
    destination element."""
    crossings = {}

    def record(key, item, pin, bit, source, domain):
        entry = crossings.setdefault(key, {"bits": set(), "sources": set(), "direct": True,
                                           "cells": set(), "paths": [], "aliases": set()})
        if key[3] != "memory":
            entry["aliases"] |= item["aliases"]
        entry["bits"].add((item["cell"], pin, bit))
        entry["sources"].add(source)
        entry["cells"].add(item["cell"])
        driver = direct_source(netlist, elements, bit) if bit is not None else None
        if domain.startswith("port:") and bit is not None:
            cell_name, _ = netlist.driver.get(bit, (None, None))
            if not (cell_name == "port" or netlist.cells.get(cell_name, {}).get("type") == "$_TBUF_"):
                entry["direct"] = False
        elif driver is None or driver["domain"] != domain:
            entry["direct"] = False
        else:
            entry["paths"].append((driver["cell"], item["cell"], pin, bit))

    for item in elements.items:
        cell = netlist.cells[item["cell"]]
        for domain, source in item["memory"]:
            if domain != item["domain"]:
                record((domain, item["domain"], source.replace(":memory", ":read"), "memory"),
                       item, "memory", None, source, domain)
        for pin_class in ("data", "async"):
            for pin in item[pin_class]:
                for bit in bits(cell, pin):
                    for domain, source in cones.tokens(bit):
                        if domain in (item["domain"], CONSTANT, CAPTURE):
                            continue
                        if source.endswith(":memory"):
                            key = (domain, item["domain"], source.replace(":memory", ":read"), "memory")
                        else:
                            key = (domain, item["domain"], item["name"], pin_class)
                        record(key, item, pin, bit, source, domain)
    return crossings


def load_table(path):
    rows = []
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(lines), start=1):
        missing = [field for field in ("source_domain", "destination_domain", "kind", "bound_ns", "destination", "source")
                   if not row.get(field)]
        if missing:
            raise SystemExit(f"{path} row {number}: missing {', '.join(missing)}")
        row["bound"] = float(row["bound_ns"])
        row["matchers"] = [glob(row[field]) for field in ("source_domain", "destination_domain", "destination", "source")]
        row["used"] = 0
        row["number"] = number
        rows.append(row)
    return rows


KINDS = ("two_flop", "gray", "pulse", "handshake", "fifo_memory", "quasi_static", "interface", "reset", "primitive")
SYNCHRONIZERS = ("two_flop", "gray", "pulse")

# a data select with more inputs than this is not evaluated
SELECT_INPUTS = 16


class Stages:
    """Listed destinations, and the first and second stages of the listed synchronizers."""

    def __init__(self, netlist, elements, crossings, rows_of):
        self.first = {}
        self.second = {}
        self.listed = {}
        for key, row in rows_of.items():
            for cell_name in crossings[key]["cells"]:
                self.listed.setdefault(cell_name, row["kind"])
            if row["kind"] not in SYNCHRONIZERS:
                continue
            for cell_name in crossings[key]["cells"]:
                cell = netlist.cells[cell_name]
                if cell["type"] != "TRELLIS_FF":
                    continue
                self.first[cell_name] = key
                for sink, pin in netlist.sinks[bits(cell, "Q")[0]]:
                    follower = netlist.cells[sink]
                    if follower["type"] == "TRELLIS_FF" and pin == "DI" \
                            and elements.domains.clock(bits(follower, "CLK")[0]) == key[1]:
                        self.second[sink] = key


def truth_vectors(leaves):
    size = 1 << len(leaves)
    vectors = {}
    for position, bit in enumerate(leaves):
        block = 1 << position
        pattern = ("0" * block + "1" * block) * (size // (2 * block))
        vectors[bit] = int(pattern[::-1], 2)
    return vectors, (1 << size) - 1


def load_strobe(netlist, cones, cell, source_domain):
    """Bits that decide whether a flop loads: its clock enable, or the select of a data mux
    that holds its own output. A string says why there is none."""
    if cell["parameters"].get("CEMUX", "1").strip() in ("CE", "INV"):
        return set(bits(cell, "CE"))
    output = bits(cell, "Q")[0]
    data = bits(cell, "DI")[0]
    leaves = sorted(bit for bit in cones.leaf_bits(data) if not isinstance(bit, str))
    values = [bit for bit in leaves if source_domain in {token[0] for token in cones.tokens(bit)}]
    control = [bit for bit in leaves if bit != output and bit not in values]
    if output not in leaves:
        return "loads on every cycle, without a clock enable or a data select"
    if len(leaves) > SELECT_INPUTS or "CCU2C" in cones.cells_of_cone(data):
        return f"has a data select of {len(leaves)} inputs or a carry chain, which is not evaluated"
    vectors, full = truth_vectors(leaves)
    held = ~(cones.evaluate(data, dict(vectors), full) ^ vectors[output]) & full

    def holds(select):
        for choice in range(1 << len(select)):
            mask = full
            for position, bit in enumerate(select):
                mask &= vectors[bit] if choice >> position & 1 else ~vectors[bit] & full
            if held & mask == mask:
                return True
        return False

    if control and holds(control):
        return set(control)
    if holds(control + values):
        return "has the source on its data select"
    return "loads on every cycle, without a clock enable or a data select"


def strobe_problems(netlist, elements, cones, stages, strobe, domain):
    """Reasons why a load strobe does not come from a synchronizer of its domain through its flops alone."""
    problems = []
    reached = False
    inputs = {}
    pending = [(None, bit) for bit in sorted(strobe, key=str)]
    while pending:
        reader, bit = pending.pop()
        for token_domain, source in cones.tokens(bit):
            if source is not None and source.endswith(":memory"):
                problems.append(f"its load depends on the RAM {source.replace(':memory', '')}")
            elif token_domain not in (domain, CONSTANT):
                problems.append(f"its load depends on {source} of {token_domain}")
        for leaf in sorted(cones.leaf_bits(bit), key=str):
            item = elements.source_of_output.get(leaf)
            if item is None or item["domain"] != domain:
                continue
            cell_name = item["cell"]
            if reader is not None:
                inputs[reader].add(cell_name)
            if cell_name in stages.second:
                reached = True
            elif cell_name in stages.first:
                problems.append(f"its load is taken from the first stage {item['name']}")
            elif cell_name in stages.listed:
                problems.append(f"its load depends on {item['name']}, the destination of a "
                                f"{stages.listed[cell_name]} crossing")
            elif item["type"] != "TRELLIS_FF":
                problems.append(f"its load depends on the {item['type']} {item['name']}")
            elif cell_name not in inputs:
                inputs[cell_name] = set()
                cell = netlist.cells[cell_name]
                pending += [(cell_name, b) for pin in item["data"] if pin != "LSR" for b in bits(cell, pin)]
    if not reached:
        problems.insert(0, f"its load does not come from a synchronizer of {domain}")

    # every flop on the way must itself follow a synchronizer, or it can load on its own
    anchored = set()
    changed = True
    while changed:
        changed = False
        for cell_name, sources in inputs.items():
            if cell_name not in anchored and sources & (set(stages.second) | anchored):
                anchored.add(cell_name)
                changed = True
    for cell_name in sorted(set(inputs) - anchored):
        problems.append(f"its load depends on {element_name(netlist, cell_name)}, which no synchronizer reaches")
    return list(dict.fromkeys(problems))


def check_structure(netlist, elements, cones, stages, key, entry, kind):
    """Reasons why a crossing is not the synchronizer its row claims, empty when it is."""
    source_domain, destination_domain, name, pin_class = key
    problems = []
    if kind in ("two_flop", "gray", "pulse"):
        if pin_class != "data":
            problems.append("crosses on an asynchronous pin")
        if not entry["direct"]:
            problems.append("first stage is fed through logic, not straight from a source flop")
        for cell_name in entry["cells"]:
            cell = netlist.cells[cell_name]
            if cell["type"] != "TRELLIS_FF":
                problems.append(f"{cell_name} is not a flop")
                continue
            if cell["parameters"].get("CEMUX", "1").strip() != "1":
                problems.append(f"{cell_name} has a clock enable")
            followers = [netlist.cells[sink] for sink, pin in netlist.sinks[bits(cell, "Q")[0]]]
            second = [f for f in followers if f["type"] == "TRELLIS_FF"
                      and elements.domains.clock(bits(f, "CLK")[0]) == destination_domain]
            if len(followers) != 1 or len(second) != 1:
                problems.append(f"{cell_name} does not feed exactly one second-stage flop")
        if kind == "pulse" and len(entry["cells"]) > 1:
            problems.append("a toggle synchronizer carries one bit")
    elif kind == "reset":
        if pin_class != "async":
            problems.append("reset crossing on a data pin")
        for cell_name in entry["cells"]:
            cell = netlist.cells[cell_name]
            if cell["type"] != "TRELLIS_FF":
                problems.append(f"{cell_name} is not a flop")
                continue
            data = bits(cell, "DI")[0]
            driver = elements.source_of_output.get(data) if not isinstance(data, str) else None
            chained = driver is not None and driver["type"] == "TRELLIS_FF" \
                and bits(netlist.cells[driver["cell"]], "LSR") == bits(cell, "LSR")
            if not isinstance(data, str) and not chained:
                problems.append(f"{cell_name} is not a stage of a reset synchronizer")
    elif kind == "fifo_memory":
        if pin_class != "memory":
            problems.append("source is not a memory written in the source domain")
    elif kind == "quasi_static":
        if pin_class != "data":
            problems.append("crosses on an asynchronous pin")
        strobes = {}
        enabled = {(cell_name, pin) for cell_name, pin, _ in entry["bits"]}
        for cell_name in sorted(entry["cells"]):
            cell = netlist.cells[cell_name]
            name = element_name(netlist, cell_name)
            if cell["type"] != "TRELLIS_FF":
                problems.append(f"{name} is not a flop")
                continue
            if (cell_name, "CE") in enabled:
                problems.append(f"{name} has the source on its clock enable")
                continue
            strobe = load_strobe(netlist, cones, cell, source_domain)
            if isinstance(strobe, str):
                problems.append(f"{name} {strobe}")
            else:
                strobes.setdefault(frozenset(strobe), name)
        for strobe, name in strobes.items():
            reasons = strobe_problems(netlist, elements, cones, stages, strobe, destination_domain)
            if len(reasons) > 3:
                reasons = reasons[:3] + [f"{len(reasons) - 3} more reasons"]
            problems += [f"{name}: {reason}" for reason in reasons]
    elif kind == "handshake":
        if pin_class != "data":
            problems.append("crosses on an asynchronous pin")
    return list(dict.fromkeys(problems))


def report_clock(event):
    """Clock of a report event in the netlist's own terms: 'posedge $glbnet$eth_rxc[0]$TRELLIS_IO_IN' is eth_rxc[0]."""
    if event in ("<async>", "", None):
        return ASYNC
    name = re.sub(r"^(posedge|negedge) ", "", event)
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


ASYNC = "<async>"

# sources that nextpnr's ECP5 model does not time: the PLL has no timing arcs
UNTIMED_SOURCES = ("async:pll_lock",)


def pin_group(pin):
    # the packer moves a flip-flop's data input between DI and M
    return "data" if pin in ("DI", "M") else pin


def launch_count(netlist, elements, cones, cell_name):
    """Launching clocks that reach each input group of a register, as the report should list them."""
    groups = defaultdict(set)
    for item in elements.by_cell.get(cell_name, []):
        cell = netlist.cells[cell_name]
        for pin in item["data"] + item["async"]:
            for bit in bits(cell, pin):
                for domain, source in cones.tokens(bit):
                    # nextpnr times a distributed RAM read from its address only, not from its writes
                    if source is not None and source.endswith(":memory"):
                        continue
                    if domain not in (CONSTANT, CAPTURE) and domain not in UNTIMED_SOURCES:
                        groups[pin_group(pin)].add(ASYNC if domain.startswith("port:") else domain)
    return {group: len(domains) for group, domains in groups.items()}


def routed_delays(report_path, crossings, netlist, elements, cones):
    """Largest routed arrival at each crossing's destination, or None where the report lacks it.

    nextpnr 0.11 lists, for every register input, one arrival per launching clock: that
    clock's insertion delay, clock-to-Q, logic and routing. It labels each net with the
    launching clock of its first entry only, so the arrivals at a destination that several
    clocks reach cannot be told apart, and the largest of them is taken. A destination is
    found when the report has an entry for every clock that reaches it."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read the routed report {report_path}: {error}"
    nets = report.get("detailed_net_timings")
    if nets is None:
        return None, "the report has no detailed_net_timings (nextpnr was run without --detailed-timing-report)"
    by_endpoint = defaultdict(lambda: defaultdict(list))
    by_driver = defaultdict(list)
    for net in nets:
        launch = report_clock(net.get("event"))
        for endpoint in net.get("endpoints", []):
            delay = endpoint.get("delay")
            try:
                value = max(float(d) for d in delay) if isinstance(delay, list) else float(delay)
            except (TypeError, ValueError):
                return None, f"unparsed delay {delay!r} at {endpoint.get('cell')} in {report_path}"
            by_endpoint[endpoint["cell"]][pin_group(endpoint.get("port", ""))].append(value)
            by_driver[net["driver"]].append((endpoint["cell"], launch, report_clock(endpoint.get("event")), value))
    results = {}
    for key, entry in crossings.items():
        source_domain, destination_domain = key[0], key[1]
        launch = ASYNC if source_domain.startswith("port:") else source_domain
        found = []
        complete = True
        for cell in entry["cells"]:
            groups = by_endpoint.get(cell)
            if not groups:
                complete = False
                continue
            for group, expected in launch_count(netlist, elements, cones, cell).items():
                if len(groups.get(group, [])) < expected:
                    complete = False
            found += [(value, cell) for values in groups.values() for value in values]
        # the packer renames I/O registers: take the loads of the source register instead
        if not complete:
            sources = {path[0] for path in entry["paths"]}
            loads = [(value, cell) for source in sources for cell, start, capture, value in by_driver.get(source, [])
                     if start == launch and capture in (destination_domain, ASYNC) and cell not in netlist.cells]
            if loads:
                found, complete = loads, True
        results[key] = max(found) if complete and found else None
    return results, None


def main():
    parser = argparse.ArgumentParser(description="List the clock-domain crossings of a synthesized netlist and check them")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--top")
    parser.add_argument("--routed", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--out", help="write the crossing list here as well")
    parser.add_argument("--destinations", help="write the registers of the listed crossings here, for the hold check")
    args = parser.parse_args()
    for path in (args.netlist, args.table):
        if not os.path.isfile(path):
            print(f"CROSSINGS FAIL: no file {path}")
            return 1

    netlist = Netlist(args.netlist, args.top)
    domains = Domains(netlist)
    elements = Elements(netlist, domains)
    cones = Cones(netlist, elements)
    crossings = find_crossings(netlist, elements, cones)
    rows = load_table(args.table)

    failures = list(dict.fromkeys(domains.problems))
    lines = []
    rows_of = {}
    summaries = {}
    listed = {}
    for key in sorted(crossings, key=lambda k: (k[1], k[0], k[2])):
        entry = crossings[key]
        source_domain, destination_domain, name, pin_class = key
        sources = sorted(entry["sources"])
        matches = [row for row in rows
                   if row["matchers"][0].match(source_domain) and row["matchers"][1].match(destination_domain)
                   and any(row["matchers"][2].match(alias) for alias in {name} | entry["aliases"])
                   and all(row["matchers"][3].match(s) for s in sources)]
        summary = (f"{source_domain} -> {destination_domain}  {name}  ({pin_class}, {len(entry['bits'])} bits, "
                   f"from {', '.join(sources[:3])}{' ...' if len(sources) > 3 else ''})")
        if source_domain.startswith(("unknown:", "derived:")):
            failures.append(f"cannot classify: {summary}")
        if not matches:
            failures.append(f"unlisted crossing: {summary}")
            lines.append(f"UNLISTED  {summary}")
            continue
        listed[key] = len(lines)
        lines.append(None)
        row = matches[0]
        row["used"] += 1
        rows_of[key] = row
        summaries[key] = summary
        if row["kind"] not in KINDS:
            failures.append(f"row {row['number']}: unknown kind {row['kind']}")

    # quasi-static loads are traced back to the synchronizers listed above
    stages = Stages(netlist, elements, crossings, rows_of)
    for key in listed:
        row = rows_of[key]
        problems = check_structure(netlist, elements, cones, stages, key, crossings[key], row["kind"])
        for problem in problems:
            failures.append(f"{row['kind']} expected: {summaries[key]}: {problem}")
        lines[listed[key]] = (f"{'BAD' if problems else 'ok':8s}  {row['kind']:11s}  bound {row['bound']:5.2f} ns  "
                              f"{summaries[key]}")
    for row in rows:
        if not row["used"]:
            failures.append(f"row {row['number']} matches no crossing: {row['source_domain']} -> "
                            f"{row['destination_domain']} {row['destination']}")

    print(f"{len(crossings)} crossings in {args.netlist}")
    for line in lines:
        print("  " + line)

    if args.routed:
        print(f"routed delays from {args.routed}")
        results, reason = routed_delays(args.routed, crossings, netlist, elements, cones)
        if results is None:
            failures.append(reason)
            print("  " + reason)
        else:
            print("  delay = largest routed arrival at the destination "
                  "(launch clock insertion, clock-to-Q, logic and routing), an upper bound")
            timed = 0
            for key in sorted(crossings, key=lambda k: (k[1], k[0], k[2])):
                row = rows_of.get(key)
                if row is None:
                    continue
                label = f"{key[0]} -> {key[1]}  {key[2]}"
                if key[3] == "memory":
                    print(f"  untimed  {label}: the data crosses inside the RAM, bounded by its pointer synchronizer")
                    continue
                if key[0] in UNTIMED_SOURCES:
                    print(f"  untimed  {label}: nextpnr gives the PLL no timing arcs")
                    continue
                if results.get(key) is None:
                    failures.append(f"missing from the routed report: {label}")
                    print(f"  MISSING  {label}")
                    continue
                timed += 1
                delay, cell = results[key]
                verdict = "ok" if delay <= row["bound"] else "OVER"
                if verdict != "ok":
                    failures.append(f"routed delay {delay:.3f} ns over its bound {row['bound']} ns: {label}")
                print(f"  {verdict:7s}  {label}: {delay:.3f} ns at {cell}, bound {row['bound']:.2f} ns")
            print(f"  {timed} crossings timed")

    if args.destinations:
        with open(args.destinations, "w") as handle:
            for key in sorted(rows_of):
                entry = crossings[key]
                for cell in sorted(entry["cells"]):
                    handle.write(f"destination {cell}\n")
                for source in sorted({path[0] for path in entry["paths"]}):
                    handle.write(f"source {source} {key[1]}\n")

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"CROSSINGS FAIL ({len(failures)} problems)")
        for failure in failures:
            print("  " + failure)
        return 1
    print(f"CROSSINGS PASS: {len(crossings)} crossings, all listed and of their kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
