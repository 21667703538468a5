# nextpnr-ecp5 --run script: hold check of a routed design across clocks and at the I/O cells
#
# nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json ROUTED.json --lpf LPF --run flow/signoff/hold.py
# with HOLD_LPF (the same LPF), HOLD_OUT (report file) and optionally HOLD_CROSSINGS (listed
# crossings from crossings.py --destinations), HOLD_SPEED and TRELLIS_DB in the environment.
import heapq
import json
import math
import os
import re

SPEED = os.environ.get("HOLD_SPEED", "8")
DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
PS_PER_NS = 1000.0

problems = []
lines = []


def say(text):
    lines.append(text)
    print(text)


# cell figures of the speed grade, in ps
with open(os.path.join(DATABASE, "ECP5", "timing", f"speed_{SPEED}", "cells.json")) as handle:
    TIMING = json.load(handle)


def iopath(kind, source, sink):
    """(min, max) of an IOPath, matching pins by their letters so that A0 and A1 are one pin."""
    base = lambda pin: re.sub(r"\d+$", "", pin)
    found = [entry for entry in TIMING.get(kind, []) if entry["type"] == "IOPath"
             and base(entry["from_pin"]) == base(source) and base(entry["to_pin"]) == base(sink)]
    if not found:
        return None
    return (min(min(e["rising"][0], e["falling"][0]) for e in found),
            max(max(e["rising"][2], e["falling"][2]) for e in found))


def hold_time(kind, pin):
    base = re.sub(r"\d+$", "", pin)
    found = [entry["hold"][2] for entry in TIMING.get(kind, []) if entry["type"] == "SetupHold"
             and isinstance(entry["pin"], str) and re.sub(r"\d+$", "", entry["pin"]) == base]
    return max(found) if found else None


def number(value):
    text = str(value).strip()
    if re.fullmatch(r"[01]{8,}", text):
        return int(text, 2)
    return float(text)


def parameter(cell, name, default=None):
    try:
        return cell.params[name]
    except (KeyError, IndexError, RuntimeError):
        return default


def width_of(cell):
    value = str(parameter(cell, "DATA_WIDTH_A", "18"))
    return int(value, 2) if len(value) > 8 and set(value) <= {"0", "1"} else int(value)


# port frequencies from the lpf
periods = {}
with open(os.environ["HOLD_LPF"]) as handle:
    for match in re.finditer(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', handle.read(), re.I):
        periods[match.group(1)] = round(1e6 / float(match.group(2)))

def plain_clock(name):
    return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", name))


# listed crossings: destination registers, and source registers with the clock they cross into
listed_destinations = set()
listed_sources = set()
if os.environ.get("HOLD_CROSSINGS"):
    with open(os.environ["HOLD_CROSSINGS"]) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "destination":
                listed_destinations.add(fields[1])
            elif fields and fields[0] == "source":
                listed_sources.add((fields[1], plain_clock(fields[2])))

# design snapshot
cells = {}
ports = {}
inputs_of = {}
for item in ctx.cells:
    cells[item.first] = item.second
    ports[item.first] = {}
    inputs_of[item.first] = {}
    for port in item.second.ports:
        if port.second.net is not None:
            ports[item.first][port.first] = port.second.net.name
        inputs_of[item.first][port.first] = str(port.second.type).endswith("PORT_IN")
nets = {}
for item in ctx.nets:
    nets[item.first] = item.second
unplaced = [name for name, cell in cells.items() if not str(cell.bel)]
if unplaced:
    problems.append(f"{len(unplaced)} cells are not placed, for example {unplaced[0]}")


wires_of = {}


def route(net_name, cell_name, port):
    """(min, max) routed delay of one arc, summed over its bound pips."""
    if net_name not in wires_of:
        wires_of[net_name] = {}
        for wire in nets[net_name].wires:
            wires_of[net_name][str(wire.first)] = wire.second.pip
    wires = wires_of[net_name]
    if not wires:
        return None
    try:
        key = str(ctx.getBelPinWire(cells[cell_name].bel, port))
    except Exception:
        return None
    low = high = 0
    for _ in range(10000):
        if key not in wires:
            return None
        pip = wires[key]
        if pip is None or str(pip) in ("", "None"):
            return low, high
        delay = ctx.getPipDelay(pip)
        low += delay.minDelay()
        high += delay.maxDelay()
        key = str(ctx.getPipSrcWire(pip))
    return None


def driver(net_name):
    net = nets[net_name]
    return (net.driver.cell.name, net.driver.port) if net.driver.cell is not None else (None, None)


class Unjudged(Exception):
    pass


# clock arrival at a clock pin: root, period, phase, min and max insertion, and the cells on
# the way that have no delay figure. Arrivals compare only with equal roots and equal lists.
clock_memo = {}


def clock_at(cell_name, port):
    key = (cell_name, port)
    if key in clock_memo:
        return clock_memo[key]
    net_name = ports[cell_name].get(port)
    if net_name is None:
        raise Unjudged(f"{cell_name}.{port} has no clock")
    arc = route(net_name, cell_name, port)
    source, pin = driver(net_name)
    if source is None:
        raise Unjudged(f"clock net {net_name} has no driver")
    cell = cells[source]
    if cell.type == "TRELLIS_IO":
        port_name = source.split("$")[0]
        if port_name not in periods:
            raise Unjudged(f"clock pin {port_name} has no FREQUENCY in the LPF")
        result = {"root": f"pin {port_name}", "period": periods[port_name], "phase": 0, "low": 0, "high": 0,
                  "unknown": ()}
    elif cell.type == "EHXPLLL":
        result = pll_output(source, pin)
    elif cell.type in ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB"):
        upstream = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI"}[cell.type]
        result = dict(clock_at(source, upstream))
        result["unknown"] = result["unknown"] + (cell.type,)
    elif cell.type == "CLKDIVF":
        result = dict(clock_at(source, "CLKI"))
        result["period"] = int(result["period"] * number(parameter(cell, "DIV", "2")))
        result["unknown"] = result["unknown"] + ("CLKDIVF",)
    elif cell.type == "TRELLIS_COMB":
        inputs = [p for p in ("A", "B", "C", "D") if p in ports[source]
                  and not ports[source][p].startswith("$PACKER_")]
        if len(inputs) != 1:
            raise Unjudged(f"clock net {net_name} comes out of logic with {len(inputs)} inputs")
        delay = iopath("SLOGICB", inputs[0], pin)
        if delay is None:
            raise Unjudged(f"no delay for {cell.type} {inputs[0]} to {pin}")
        result = dict(clock_at(source, inputs[0]))
        result["low"] += delay[0]
        result["high"] += delay[1]
    else:
        raise Unjudged(f"clock net {net_name} is driven by {cell.type} {source}")
    result = dict(result)
    if arc is not None:
        result["low"] += arc[0]
        result["high"] += arc[1]
    elif global_clock(net_name):
        # edge clock arcs into the dividers run on dedicated wires that nextpnr leaves unbound
        result["unknown"] = result["unknown"] + (f"dedicated wire into {cells[cell_name].type}",)
    else:
        raise Unjudged(f"clock net {net_name} is not routed to {cell_name}.{port}")
    clock_memo[key] = result
    return result


def pll_output(name, pin):
    cell = cells[name]
    input_clock = clock_at(name, "CLKI")
    if parameter(cell, "FEEDBK_PATH") is None or str(parameter(cell, "FEEDBK_PATH")) != "INT_OP":
        raise Unjudged(f"PLL {name}: feedback other than INT_OP")
    output = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3"}.get(pin)
    try:
        vco = input_clock["period"] * number(parameter(cell, "CLKI_DIV")) \
            / (number(parameter(cell, "CLKFB_DIV")) * number(parameter(cell, "CLKOP_DIV")))
        divider = number(parameter(cell, f"{output}_DIV"))
        steps = number(parameter(cell, f"{output}_CPHASE")) - (divider - 1) \
            + number(parameter(cell, f"{output}_FPHASE", "0")) / 8
    except (TypeError, ValueError):
        raise Unjudged(f"PLL {name}: divider or phase settings of {pin} not readable")
    # the PLL compensates its input path, so every output is timed from the PLL alone
    return {"root": f"PLL {name}", "period": round(vco * divider), "phase": round(vco * steps),
            "low": 0, "high": 0, "unknown": ()}


# registers: launch pins with clock-to-Q, capture pins with hold, by cell type
def io_mode(name):
    cell = cells[name]
    mode = str(parameter(cell, "MODE", ""))
    if mode == "IDDRXN":
        return "IOLOGIC:MODE=IDDRX2F" if str(parameter(cell, "IDDRXN.MODE", "")) == "IDDRX2" else None
    if mode == "IDDRX1_ODDRX1":
        if any(p.startswith("RXDATA") for p in ports[name]):
            return "IOLOGIC:MODE=IDDRX1F"
        if any(p.startswith("TXDATA") for p in ports[name]):
            return "IOLOGIC:MODE=ODDRX1F"
    return None


def launch(name, pin):
    """(clock pin, min clock-to-Q) of a register output, or None for a combinational output."""
    cell = cells[name]
    if cell.type == "TRELLIS_FF" and pin == "Q":
        return "CLK", iopath("SLOGICB", "CLK", "Q")[0]
    if cell.type in ("IOLOGIC", "SIOLOGIC") and pin.startswith("RXDATA"):
        kind = io_mode(name)
        delay = iopath(kind, "CLK", "RXDATA") if kind else None
        if delay is None:
            raise Unjudged(f"no clock-to-output figure for {cell.type} {name} ({kind})")
        return "CLK", delay[0]
    if cell.type == "DP16KD" and pin.startswith("DO"):
        # In the 36-bit organization port A writes and port B reads, and both halves of the
        # read word leave on DOA and DOB at the read clock.
        side = "B" if width_of(cell) == 36 else pin[2]
        kind = "DP16KD:" + ",".join(f"REGMODE_{port}={parameter(cell, f'REGMODE_{port}', 'NOREG')}" for port in "AB")
        delay = iopath(kind, "CLK" + side, "DO" + side)
        if delay is None:
            raise Unjudged(f"no clock-to-output figure for {name} ({kind})")
        return "CLK" + side, delay[0]
    if cell.type == "TRELLIS_COMB" and str(parameter(cell, "MODE", "")) == "DPRAM" and pin in ("F", "OFX"):
        # the stored word changes at the write clock; no figure is given, so zero is taken
        return "WCK", 0
    return None


def capture_hold(name, pin):
    cell = cells[name]
    if cell.type == "TRELLIS_FF" and pin in ("DI", "M", "CE", "LSR"):
        figure = hold_time("SLOGICB", "DI" if pin == "DI" else pin)
        return "CLK", figure if figure is not None else 0
    if cell.type in ("IOLOGIC", "SIOLOGIC") and (pin.startswith("TXDATA") or pin == "LSR"):
        # the database gives no hold figure at the output register; nextpnr's own figure is zero
        return "CLK", 0
    if cell.type == "DP16KD" and pin not in ("CLKA", "CLKB") and re.search(r"[AB]\d*$", pin):
        side = re.search(r"([AB])\d*$", pin).group(1)
        figure = hold_time("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", pin)
        if pin.startswith("DIB") and width_of(cell) == 36:
            # The upper half of a 36-bit write word enters on DIB at the write clock. The database
            # gives DIB a hold time against CLKB only, and that figure, the larger, is kept.
            side = "A"
        return "CLK" + side, figure if figure is not None else 0
    return None


# launching clocks of every net, through logic
clock_nets = {}


def register_clock(name, clock_pin):
    return ports[name].get(clock_pin)


def cone_clocks(net_name):
    stack = [net_name]
    visiting = set()
    while stack:
        current = stack[-1]
        visiting.add(current)
        if current in clock_nets:
            stack.pop()
            continue
        source, pin = driver(current)
        if source is None:
            clock_nets[current] = frozenset()
            stack.pop()
            continue
        try:
            started = launch(source, pin)
        except Unjudged:
            started = ("?", 0)
        if started is not None:
            clock = register_clock(source, started[0]) if started[0] != "?" else "?"
            io = cells[source].type in ("IOLOGIC", "SIOLOGIC")
            clock_nets[current] = frozenset({(clock, io)})
            stack.pop()
            continue
        if cells[source].type not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            clock_nets[current] = frozenset({(f"from {cells[source].type}", False)})
            stack.pop()
            continue
        inputs = [n for p, n in ports[source].items() if p != pin and nets[n].driver.cell is not None
                  and through(source, p)]
        pending = [n for n in inputs if n not in clock_nets and n not in visiting]
        if pending:
            stack.extend(pending)
            continue
        merged = set()
        for n in inputs:
            merged |= clock_nets.get(n, frozenset())
        clock_nets[current] = frozenset(merged)
        stack.pop()
    return clock_nets[net_name]


def is_input(name, pin):
    return inputs_of[name].get(pin, False)


# inputs that reach a logic cell's outputs; the write side of a distributed RAM reaches them
# only through the stored word, which is launched by the write clock
WRITE_SIDE = ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")


def through(name, pin):
    return is_input(name, pin) and pin not in WRITE_SIDE and not ports[name][pin].startswith("$PACKER_")


# endpoints worth judging: another clock net reaches them, an I/O cell is at either end, or
# their clock runs on general routing
def global_clock(net_name):
    source, _ = driver(net_name)
    return source is not None and cells[source].type in ("DCCA", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF")


endpoints = []
for name, cell in cells.items():
    for pin, net_name in ports[name].items():
        if not is_input(name, pin):
            continue
        captured = capture_hold(name, pin)
        if captured is None:
            continue
        own = register_clock(name, captured[0])
        if own is None:
            continue
        reaching = cone_clocks(net_name)
        io_here = cell.type in ("IOLOGIC", "SIOLOGIC")
        if io_here or not global_clock(own) or any(c != own or io for c, io in reaching):
            endpoints.append((name, pin, captured))


def backward(name, pin):
    """Least routed delay from every launching register to one input pin."""
    best = {}
    queue = [(0, name, pin)]
    seen = set()
    while queue:
        delay, cell_name, input_pin = heapq.heappop(queue)
        if (cell_name, input_pin) in seen:
            continue
        seen.add((cell_name, input_pin))
        net_name = ports[cell_name][input_pin]
        source, out_pin = driver(net_name)
        if source is None:
            continue
        arc = route(net_name, cell_name, input_pin)
        if arc is None:
            best[("unrouted", net_name)] = delay
            continue
        total = delay + arc[0]
        cell = cells[source]
        started = launch(source, out_pin)
        if started is not None:
            key = (source, started[0])
            if key not in best or total + started[1] < best[key]:
                best[key] = total + started[1]
            if not (cell.type == "TRELLIS_COMB"):
                continue
        if cell.type == "TRELLIS_IO":
            best[("pin", source)] = total
            continue
        if cell.type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            # logic counts with no delay, a lower bound
            for p in ports[source]:
                if p != out_pin and through(source, p):
                    heapq.heappush(queue, (total, source, p))
            continue
        best[(f"from {cell.type} {out_pin}", source)] = total
    return best


def edge_gap(launch_clock, capture_clock):
    """Least time from a capture edge to a launch edge at or after it, over all edge pairs."""
    period = math.lcm(launch_clock["period"], capture_clock["period"])
    gap = None
    for k in range(period // launch_clock["period"]):
        time = launch_clock["phase"] + k * launch_clock["period"]
        previous = capture_clock["phase"] + math.floor((time - capture_clock["phase"]) / capture_clock["period"]) \
            * capture_clock["period"]
        gap = time - previous if gap is None else min(gap, time - previous)
    return gap


judged = []
asynchronous = 0
for name, pin, (clock_pin, hold) in endpoints:
    capture_net = register_clock(name, clock_pin)
    try:
        capture = clock_at(name, clock_pin)
        sources = backward(name, pin)
    except Unjudged as error:
        problems.append(f"cannot judge {name}.{pin}: {error}")
        continue
    for key, delay in sources.items():
        if key[0] in ("pin",):
            continue
        label = f"{key[1]} -> {name}.{pin}"
        if key[0].startswith("from ") and name in listed_destinations:
            asynchronous += 1
            continue
        if key[0] in ("unrouted",) or key[0].startswith("from "):
            problems.append(f"cannot judge {label}: {key[0]}")
            continue
        source, source_clock_pin = key
        launch_net = register_clock(source, source_clock_pin)
        io_path = cells[source].type in ("IOLOGIC", "SIOLOGIC") or cells[name].type in ("IOLOGIC", "SIOLOGIC")
        if launch_net == capture_net and global_clock(capture_net) and not io_path:
            continue
        try:
            start = clock_at(source, source_clock_pin)
        except Unjudged as error:
            problems.append(f"cannot judge {source} -> {name}.{pin}: {error}")
            continue
        related = start["root"] == capture["root"] and start["unknown"] == capture["unknown"]
        # a listed crossing is asynchronous by design, even between outputs of one PLL: its
        # synchronizer or its FIFO protocol, not hold, decides what the destination takes
        listed = name in listed_destinations or (source, plain_clock(capture_net)) in listed_sources
        if listed:
            asynchronous += 1
            continue
        if not related:
            why = "clocks of different sources and no listed crossing" if start["root"] != capture["root"] \
                else f"no delay figure for {' '.join(start['unknown'])} against {' '.join(capture['unknown'])}"
            problems.append(f"cannot judge {source} ({launch_net}) -> {name}.{pin} ({capture_net}): {why}")
            continue
        gap = edge_gap(start, capture)
        slack = gap + start["low"] + delay - capture["high"] - hold
        judged.append((slack, source, launch_net, name, pin, capture_net,
                       f"edge {gap / PS_PER_NS:.3f} + launch clock {start['low'] / PS_PER_NS:.3f} + data {delay / PS_PER_NS:.3f} "
                       f"- capture clock {capture['high'] / PS_PER_NS:.3f} - hold {hold / PS_PER_NS:.3f}"))

# the gearing inside each IDDRX2F: SCLK must follow ECLK as the cell's own setup and hold figures ask
gearing = 0
for name, cell in cells.items():
    if cell.type in ("IOLOGIC", "SIOLOGIC") and io_mode(name) == "IOLOGIC:MODE=IDDRX2F":
        gearing += 1
        try:
            edge = clock_at(name, "ECLK")
            slow = clock_at(name, "CLK")
        except Unjudged as error:
            problems.append(f"cannot judge the gearing of {name}: {error}")
            continue
        if edge["root"] != slow["root"] or edge["unknown"] != slow["unknown"]:
            problems.append(f"cannot judge the gearing of {name}: ECLK through {', '.join(edge['unknown'])}; "
                            f"SCLK through {', '.join(slow['unknown'])}; the installed databases give no delay "
                            f"for the cells and dedicated wires that differ")

judged.sort()
say(f"hold check: {len(endpoints)} endpoints examined, {len(judged)} paths judged, "
    f"{asynchronous} paths into listed crossings, {gearing} IDDRX2F gearings")
for slack, source, launch_net, name, pin, capture_net, terms in judged[:40]:
    verdict = "ok" if slack >= 0 else "VIOLATED"
    say(f"  {verdict:9s} {slack / PS_PER_NS:7.3f} ns  {source} ({launch_net}) -> {name}.{pin} ({capture_net})")
    say(f"                        {terms}")
    if slack < 0:
        problems.append(f"hold violated by {-slack / PS_PER_NS:.3f} ns: {source} -> {name}.{pin}")
for slack, source, launch_net, name, pin, capture_net, terms in judged[40:]:
    if slack < 0:
        problems.append(f"hold violated by {-slack / PS_PER_NS:.3f} ns: {source} -> {name}.{pin}")
for problem in problems:
    say(f"  {problem}")
verdict = f"HOLD FAIL ({len(problems)} problems)" if problems else f"HOLD PASS: {len(judged)} paths"
say(verdict)
if os.environ.get("HOLD_OUT"):
    with open(os.environ["HOLD_OUT"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
if problems:
    raise SystemExit(verdict)
