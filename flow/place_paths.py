# nextpnr-ecp5 --pre-route script: worst register-to-register paths of a placed design
#
# nextpnr prints no critical path before routing, and the card takes hours to route. This
# walks the placed netlist with nextpnr's own estimate of every connection's delay and a
# fixed delay per logic cell, and writes the worst paths of each clock to QF_PATHS_OUT. The
# cell delays are rough figures for grade 8, so the paths are ranked, not signed off.
# QF_PATHS_STOP=1 ends nextpnr after the report, before routing. QF_PLACEMENT_OUT names a
# file that gets the unit, type and location of every placed cell.
import os
import sys
from collections import defaultdict

OUT = os.environ.get("QF_PATHS_OUT", "paths.txt")
WORST = int(os.environ.get("QF_PATHS_WORST", "40"))

# rough cell delays in ns
LUT = 0.45
CARRY_IN = 0.45
CARRY_THROUGH = 0.06
CLOCK_TO_Q = 0.40
RAM_CLOCK_TO_Q = 2.90
RAM_OUTREG_TO_Q = 0.90
SETUP = 0.10
RAM_SETUP = 0.30

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL",
              "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "DELAYF", "USRMCLK", "DCSC"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI", "CLKO"}


cells = {}
ports = {}
for item in ctx.cells:
    cells[item.first] = item.second
    ports[item.first] = {}
    for port in item.second.ports:
        ports[item.first][port.first] = port.second
nets = {}
users = {}
for item in ctx.nets:
    nets[item.first] = item.second
    users[item.first] = []
    for user in item.second.users:
        users[item.first].append(user)


def param(cell, key, default=""):
    for item in cell.params:
        if item.first == key:
            return str(item.second)
    return default


def ns(delay):
    return ctx.getDelayNS(delay)


def location(cell):
    if not str(cell.bel):
        return None
    loc = ctx.getBelLocation(cell.bel)
    return (loc.x, loc.y)


def ram_port_clock(cell, pin):
    # in the 36-bit organization port A writes and the whole read word leaves at port B
    wide = param(cell, "DATA_WIDTH_A") in ("36", "00000000000000000000000000100100")
    side = "B" if wide and pin.startswith("DO") else pin[2] if pin.startswith(("DO", "DI", "AD", "CS")) else pin[-1]
    port = ports[cell.name].get("CLK" + side)
    return port.net.name if port is not None and port.net is not None else None


def clock_of(cell, pin=None):
    if cell.type == "DP16KD" and pin is not None:
        return ram_port_clock(cell, pin)
    for name in ("CLK", "CLKA", "WCK"):
        port = ports[cell.name].get(name)
        if port is not None and port.net is not None:
            return port.net.name
    return None


def launch_delay(cell, port):
    if cell.type == "DP16KD":
        return RAM_OUTREG_TO_Q if "OUTREG" in param(cell, "REGMODE_A") else RAM_CLOCK_TO_Q
    return CLOCK_TO_Q


def comb_arcs(cell):
    """Output ports of a logic cell with the inputs that reach them and the delay."""
    mode = param(cell, "MODE", "LOGIC")
    inputs = [p for p, info in ports[cell.name].items() if info.net is not None and p in ("A", "B", "C", "D", "FCI", "M")]
    arcs = {}
    if "CCU2" in mode:
        arcs["F"] = [(p, CARRY_IN if p != "FCI" else CARRY_THROUGH) for p in inputs if p != "M"]
        arcs["FCO"] = [(p, CARRY_IN if p != "FCI" else CARRY_THROUGH) for p in inputs if p != "M"]
    elif "RAMW" in mode:
        return {}
    else:
        arcs["F"] = [(p, LUT) for p in inputs if p in ("A", "B", "C", "D")]
        arcs["OFX"] = [(p, LUT) for p in inputs]
    return arcs


# drivers and loads
arrival = {}
source = {}
pending = defaultdict(int)
ready = []
comb_cells = {}
for name, cell in cells.items():
    if cell.type == "TRELLIS_COMB":
        arcs = comb_arcs(cell)
        comb_cells[name] = arcs
        count = 0
        for outputs in arcs.values():
            for port, _ in outputs:
                net = ports[name][port].net
                driver = net.driver.cell if net is not None else None
                if driver is not None and driver.type == "TRELLIS_COMB":
                    count += 1
        pending[name] = count

clock_nets = set()
for name, cell in cells.items():
    for port in CLOCK_PORTS:
        info = ports[name].get(port)
        if info is not None and info.net is not None:
            clock_nets.add(info.net.name)


def connection(net, user):
    return ns(ctx.getNetinfoRouteDelay(net, user))


# start points: every net driven by a sequential cell
for name, net in nets.items():
    if net.driver.cell is None or name in clock_nets:
        continue
    driver = net.driver.cell
    if driver.type == "TRELLIS_COMB":
        continue
    arrival[name] = launch_delay(driver, net.driver.port)
    source[name] = (None, driver.name, net.driver.port, clock_of(driver, net.driver.port))

# propagate through logic cells in order of their drivers
done = set()
order = [name for name, count in pending.items() if count == 0]
users_of = defaultdict(list)
for name, arcs in comb_cells.items():
    for outputs in arcs.values():
        for port, _ in outputs:
            net = ports[name][port].net
            if net is not None and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_COMB":
                users_of[net.driver.cell.name].append(name)

while order:
    name = order.pop()
    if name in done:
        continue
    done.add(name)
    for output, inputs in comb_cells[name].items():
        if output not in ports[name] or ports[name][output].net is None:
            continue
        out_net = ports[name][output].net
        best = None
        for port, delay in inputs:
            net = ports[name][port].net
            if net.name not in arrival:
                continue
            user = None
            for candidate in users[net.name]:
                if candidate.cell.name == name and candidate.port == port:
                    user = candidate
            wire = connection(net, user) if user is not None else 0.0
            total = arrival[net.name] + wire + delay
            if best is None or total > best[0]:
                best = (total, net.name, port, wire)
        if best is not None:
            arrival[out_net.name] = best[0]
            source[out_net.name] = (best[1], name, output, best[2], best[3])
    for user in users_of[name]:
        pending[user] -= 1
        if pending[user] == 0:
            order.append(user)

# end points: inputs of sequential cells, by the capturing clock
ends = defaultdict(list)
for name, net in nets.items():
    if name not in arrival or name in clock_nets:
        continue
    for user in users[name]:
        cell = user.cell
        if cell is None or cell.type == "TRELLIS_COMB" or user.port in CLOCK_PORTS:
            continue
        clock = clock_of(cell, user.port)
        setup = RAM_SETUP if cell.type == "DP16KD" else SETUP
        total = arrival[name] + connection(net, user) + setup
        ends[clock].append((total, name, cell.name, user.port, connection(net, user)))


def trace(net_name):
    steps = []
    while net_name in source:
        entry = source[net_name]
        if entry[0] is None:
            steps.append(f"    launch {entry[1]}.{entry[2]}  {arrival[net_name]:.2f}")
            break
        previous, cell, output, port, wire = entry
        location_text = location(cells[cell])
        steps.append(f"    {arrival[net_name]:6.2f}  wire {wire:5.2f}  {cell}.{port}->{output} {location_text}")
        net_name = previous
    return list(reversed(steps))


# clock periods in ns by a part of the clock net's name
PERIODS = {"clk_core": 10.0, "clk_tx": 8.0, "sclk": 8.0, "rxc": 8.0, "clk_ref": 40.0}


def period_of(clock):
    for key, value in PERIODS.items():
        if clock is not None and key in clock:
            return value
    return None


def unit_of(cell_name):
    parts = cell_name.split(".")
    return ".".join(parts[:3]) if parts[0] in ("g_lane", "ports") or parts[0].startswith("g_lane[") \
        or parts[0].startswith("ports") else parts[0] if len(parts) > 1 else "top"


with open(OUT, "w") as handle:
    handle.write(f"unreached logic cells: {len(comb_cells) - len(done)}\n")
    for clock, items in sorted(ends.items(), key=lambda item: str(item[0])):
        period = period_of(clock)
        if period is None:
            continue
        failing = defaultdict(lambda: [0, 0.0, None])
        for total, net_name, cell, port, wire in items:
            if total > period:
                key = unit_of(cell)
                failing[key][0] += 1
                if total > failing[key][1]:
                    failing[key][1] = total
                    failing[key][2] = (net_name, cell, port)
        handle.write(f"\nclock {clock} at {period} ns: end points over the period by unit\n")
        for key, (count, worst, end) in sorted(failing.items(), key=lambda item: -item[1][1]):
            handle.write(f"  {worst:6.2f} ns {count:6d}  {key}, worst to {end[1]}.{end[2]}\n")
            handle.write("\n".join(trace(end[0])) + "\n")
    for clock, items in sorted(ends.items(), key=lambda item: str(item[0])):
        items.sort(reverse=True)
        handle.write(f"\nclock {clock}: {len(items)} end points, worst {items[0][0]:.2f} ns\n")
        seen = set()
        shown = 0
        for total, net_name, cell, port, wire in items:
            if (cell, port) in seen:
                continue
            seen.add((cell, port))
            handle.write(f"  {total:6.2f} ns to {cell}.{port} {location(cells[cell])}, last wire {wire:.2f}\n")
            if shown < 12:
                handle.write("\n".join(trace(net_name)) + "\n")
            shown += 1
            if shown >= WORST:
                break

# cell locations by unit, for reading router congestion maps against the placement
if os.environ.get("QF_PLACEMENT_OUT"):
    with open(os.environ["QF_PLACEMENT_OUT"], "w") as handle:
        for name, cell in cells.items():
            if str(cell.bel):
                loc = ctx.getBelLocation(cell.bel)
                handle.write(f"{unit_of(name)} {cell.type} {loc.x} {loc.y}\n")

if os.environ.get("QF_PATHS_STOP") == "1":
    sys.stdout.flush()
    os._exit(0)
