# nextpnr-ecp5 --pre-place script: unit regions and block RAM sites of the card
#
# QF_FLOORPLAN=regions (default) constrains each unit to its region and binds the block RAMs,
# QF_FLOORPLAN=rams binds the block RAMs only. QF_FLOORPLAN_OUT names a JSON file that
# receives the regions and their fill for the placement picture.
import json
import math
import os
import re
from collections import Counter, defaultdict

MODE = os.environ.get("QF_FLOORPLAN", "regions")
FILL_LIMIT = 0.80
SIZING_FILL = 0.75

# logic cells per unit from the specification's budget table, sizing the regions
BUDGET = {
    "lane": 2601 + 1889 + 348,
    "link": 2276,
    "tasks": 2656 + 1158,
    "macs": 7002,
    "management": 1879,
}

# management holds more flip-flops than logic cells (its counters), measured in the card's pack
FLIP_FLOPS = {"management": 2508}

# device grid: the Trellis database gives its size, nextpnr its sites
database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
with open(os.path.join(database, "devices.json")) as handle:
    device = json.load(handle)["families"]["ECP5"]["devices"]["LFE5U-85F"]
width, height = device["max_col"] + 1, device["max_row"] + 1

bels_at = defaultdict(list)
ram_sites = defaultdict(list)
slice_rows = set()
slice_columns = set()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    bels_at[(loc.x, loc.y)].append((kind, bel))
    if kind == "TRELLIS_COMB":
        slice_rows.add(loc.y)
        slice_columns.add(loc.x)
    elif kind == "DP16KD":
        ram_sites[loc.y].append((loc.x, loc.z, bel))
for y in ram_sites:
    ram_sites[y].sort()
ram_rows = sorted(ram_sites)
if len(ram_rows) != 4:
    raise RuntimeError(f"floorplan: expected four block RAM rows, found {ram_rows}")
left, right = min(slice_columns), max(slice_columns)
top, bottom = min(slice_rows), max(slice_rows)
middle = width // 2


def rows_between(first, last):
    return len([y for y in range(first, last + 1) if y in slice_rows])


def columns_for(cells, first_row, last_row):
    return math.ceil(cells / (SIZING_FILL * 8 * rows_between(first_row, last_row)))


# MAC strip under the top banks, across the whole width
mac_rows = math.ceil(BUDGET["macs"] / (SIZING_FILL * 8 * (right - left + 1)))
mac_bottom = sorted(slice_rows)[mac_rows - 1]
band_top = mac_bottom + 1

# band edges between the block RAM rows: the top lanes reach down past the midpoint, and the
# bottom band starts early, because management takes its corner
band_ab = ram_rows[0] + round(0.6 * (ram_rows[1] - ram_rows[0]))
band_bc = (ram_rows[1] + ram_rows[2]) // 2
band_cd = ram_rows[2] + round(0.25 * (ram_rows[3] - ram_rows[2]))

# link columns at the edges and the task manager between the lanes, over the two upper bands
link_width = columns_for(BUDGET["link"], band_top, band_bc)
tasks_width = columns_for(BUDGET["tasks"], band_top, band_bc)
tasks_left = middle - tasks_width // 2
tasks_right = tasks_left + tasks_width - 1

# management in the bottom corner next to bank 8
management_top = ram_rows[3] + 2
management_width = columns_for(max(BUDGET["management"], FLIP_FLOPS["management"]), management_top, bottom)

# the two bottom lanes share their band and management's corner evenly
bottom_rows = rows_between(band_cd + 1, bottom)
corner = management_width * rows_between(management_top, bottom)
bottom_split = left + round((bottom_rows * (right - left + 1) + corner) / (2 * bottom_rows))

REGIONS = {
    "macs": [(left, top, right, mac_bottom)],
    "link0": [(left, band_top, left + link_width - 1, band_bc)],
    "link1": [(right - link_width + 1, band_top, right, band_bc)],
    "tasks": [(tasks_left, band_top, tasks_right, band_bc)],
    "lane0": [(left + link_width, band_top, tasks_left - 1, band_ab)],
    "lane1": [(tasks_right + 1, band_top, right - link_width, band_ab)],
    "lane2": [(left + link_width, band_ab + 1, tasks_left - 1, band_bc)],
    "lane3": [(tasks_right + 1, band_ab + 1, right - link_width, band_bc)],
    "lane4": [(left, band_bc + 1, middle - 1, band_cd)],
    "lane5": [(middle, band_bc + 1, right, band_cd)],
    "lane6": [(left, band_cd + 1, bottom_split - 1, management_top - 1),
              (left + management_width, management_top, bottom_split - 1, bottom)],
    "lane7": [(bottom_split, band_cd + 1, right, bottom)],
    "management": [(left, management_top, left + management_width - 1, bottom)],
}

# cells by hierarchy prefix
PREFIXES = [(rf"^(g_lane|g_lane_tap)\[{lane}\]\.", f"lane{lane}") for lane in range(8)] + [
    (r"^(link0_rx|link0_io|g_link_tap\[0\])\.", "link0"),
    (r"^(link1_rx|link1_io|g_link_tap\[1\])\.", "link1"),
    (r"^(tasks|text_tables)\.", "tasks"),
    (r"^ports\.", "macs"),
    (r"^management\.", "management"),
]
patterns = [(re.compile(pattern), region) for pattern, region in PREFIXES]

KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
cells = {}
for item in ctx.cells:
    cells[item.first] = item.second

region_of = {}
for name in cells:
    for pattern, region in patterns:
        if pattern.match(name):
            region_of[name] = region
            break
named = dict(region_of)

# the packer renames carry and RAM cells, and synthesis moves some registers to the top under
# their net names: such a cell joins the region that most of its neighbours are in
neighbours = defaultdict(list)
for item in ctx.nets:
    net = item.second
    members = []
    for user in net.users:
        members.append(user.cell.name)
    if net.driver.cell is not None:
        members.append(net.driver.cell.name)
    if len(members) > 32:
        continue
    for member in members:
        neighbours[member].extend(m for m in members if m != member)
for _ in range(3):
    for name in cells:
        if name in region_of or not (name.startswith("$") or "." not in name):
            continue
        votes = Counter(region_of[n] for n in neighbours[name] if n in region_of)
        if votes:
            region_of[name] = votes.most_common(1)[0][0]

# The packer places a carry chain with its feed-in and pass-out cells, a distributed RAM with its
# RAMW cell, a wide mux and a LUT with the flip-flop on its DI pin each as one cluster, and the
# placer cannot legalise a cluster whose cells are in different regions. The Python API does not
# show clusters, so they are rebuilt here from the dedicated pins that join them and each is put
# in the region that most of its named cells are in.
CLUSTER_PINS = {"FCI", "DI", "F1", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}
leader = {}


def find(name):
    root = name
    while leader.get(root, root) != root:
        root = leader[root]
    while name != root:
        leader[name], name = root, leader.get(name, name)
    return root


def join(first, second):
    leader.setdefault(first, first)
    leader.setdefault(second, second)
    first, second = find(first), find(second)
    if first != second:
        leader[first] = second


for item in ctx.nets:
    net = item.second
    if net.driver.cell is None or net.driver.cell.type not in KINDS:
        continue
    for user in net.users:
        if user.cell.type in KINDS and user.port in CLUSTER_PINS:
            join(net.driver.cell.name, user.cell.name)

# the two LUTs under a RAMW cell have no nets, only its name
for name in cells:
    match = re.match(r"^(.*)\$RAMW_BLOCK\d$", name)
    if match and match.group(1) + "$RAMW_SLICE" in cells:
        join(name, match.group(1) + "$RAMW_SLICE")

clusters = defaultdict(list)
for name, cell in cells.items():
    if cell.type in KINDS and name in leader:
        clusters[find(name)].append(name)
moved = 0
for members in clusters.values():
    votes = Counter(named[n] for n in members if n in named)
    if not votes:
        votes = Counter(region_of[n] for n in members if n in region_of)
    if not votes:
        continue
    region = min(votes, key=lambda candidate: (-votes[candidate], candidate))
    for name in members:
        if region_of.get(name) != region:
            region_of[name] = region
            moved += 1
print(f"floorplan: {len(clusters)} clusters, {moved} cells moved to their cluster's region")

# a carry chain runs along its row at eight LUTs a tile
chain_tiles = Counter()
for members in clusters.values():
    carry = sum(1 for name in members if "$CCU2_COMB" in name)
    region = region_of.get(members[0])
    if carry and region:
        chain_tiles[region] = max(chain_tiles[region], math.ceil(carry / 8))

# block RAMs: each lane's in its half row, by role from the centre outwards
ROLES = [r"\.input_buffer\.", r"\.text_front_end\.", r"\.evaluators\.", r"\.columnar_front_end\.",
         r"\.tables\.", r"\.results\.", r""]


def role(name):
    return next(index for index, pattern in enumerate(ROLES) if re.search(pattern, name))


lane_rams = defaultdict(list)
link_rams = defaultdict(list)
loader_rams = []
mac_rams = defaultdict(list)
for name, cell in cells.items():
    if cell.type != "DP16KD":
        continue
    if name.startswith("text_tables."):
        loader_rams.append(name)
    match = re.match(r"^ports\.g_port\[(\d)\]\.mac\.", name)
    if match:
        mac_rams[int(match.group(1))].append(name)
    match = re.match(r"^g_lane\[(\d)\]\.", name)
    if match:
        lane_rams[int(match.group(1))].append(name)
    match = re.match(r"^link([01])_rx\.frame_buf\.", name)
    if match:
        link_rams[int(match.group(1))].append(name)

# The table loader reads its descriptor store next to the task manager. Left to the placer,
# its block RAMs took the free sites at the device edges, and its logic stretched across half
# the card, so the two left-half sites nearest the centre in the middle rows are kept for it.
# The MACs' staging RAMs take the top row's sites next to their pins, two each: ports 0 and 3
# (pins near the centre) beside the centre, port 1 (pins at the left end of bank 0) at the left
# end. The top row has no site left for port 2, whose RAMs the placer puts.
problems = []
bound = 0
link_row = ram_rows[1]
loader_sites = []
mac_sites = {}
for lane in range(8):
    row = ram_rows[lane // 2]
    sites = [site for site in ram_sites[row] if (site[0] < middle) == (lane % 2 == 0)]
    if lane % 2 == 0:
        sites.reverse()
    if lane in (2, 4):
        loader_sites += sites[:2]
        sites = sites[2:]
    if lane in (0, 1):
        mac_sites[0 if lane == 0 else 3] = sites[:2]
        sites = sites[2:]
    if row == link_row:
        sites = sites[:-max(2, len(link_rams[lane % 2]))]
    rams = sorted(lane_rams[lane], key=lambda name: (role(name), name))
    if len(rams) > len(sites):
        problems.append(f"lane {lane} has {len(rams)} block RAMs for {len(sites)} sites in row {row}")
        continue
    for name, site in zip(rams, sites):
        ctx.bindBel(site[2], cells[name], STRENGTH_USER)
        bound += 1
    if lane == 0:
        mac_sites[1] = sites[len(rams):][-2:]
for port, sites in mac_sites.items():
    rams = sorted(mac_rams[port])
    if len(rams) > len(sites):
        problems.append(f"port {port} has {len(rams)} staging block RAMs for {len(sites)} sites")
        continue
    for name, site in zip(rams, sites):
        ctx.bindBel(site[2], cells[name], STRENGTH_USER)
        bound += 1
if len(loader_rams) > len(loader_sites):
    problems.append(f"the table loader has {len(loader_rams)} block RAMs for {len(loader_sites)} sites")
else:
    for name, site in zip(sorted(loader_rams), loader_sites):
        ctx.bindBel(site[2], cells[name], STRENGTH_USER)
        bound += 1
for link in (0, 1):
    sites = ram_sites[link_row] if link == 0 else list(reversed(ram_sites[link_row]))
    for name, site in zip(sorted(link_rams[link]), sites):
        ctx.bindBel(site[2], cells[name], STRENGTH_USER)
        bound += 1

# regions and their fill
report = {"regions": {}, "fill": {}}
if MODE == "regions":
    demand = defaultdict(Counter)
    for name, region in region_of.items():
        if cells[name].type in KINDS:
            demand[region][cells[name].type] += 1
    print(f"{'region':12s} {'tiles':>6s} {'logic':>14s} {'flip-flops':>14s}")
    for region, rectangles in REGIONS.items():
        supply = Counter()
        tiles = set()
        for x0, y0, x1, y1 in rectangles:
            if x0 > x1 or y0 > y1:
                problems.append(f"region {region} has an empty rectangle {x0},{y0} to {x1},{y1}")
                continue
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    if (x, y) in tiles:
                        continue
                    tiles.add((x, y))
                    for kind, _ in bels_at[(x, y)]:
                        supply[kind] += 1
        fill = {kind: demand[region][kind] / supply[kind] if supply[kind] else 0.0 for kind in KINDS}
        report["regions"][region] = rectangles
        report["fill"][region] = {kind: [demand[region][kind], supply[kind]] for kind in KINDS}
        print(f"{region:12s} {len(tiles):6d} {demand[region]['TRELLIS_COMB']:6d} {fill['TRELLIS_COMB']:6.1%} "
              f"{demand[region]['TRELLIS_FF']:6d} {fill['TRELLIS_FF']:6.1%}")
        widest = max(x1 - x0 + 1 for x0, _, x1, _ in rectangles)
        if chain_tiles[region] > widest:
            problems.append(f"region {region} is {widest} tiles wide, its longest carry chain "
                            f"{chain_tiles[region]}")
        for kind in KINDS:
            if fill[kind] > FILL_LIMIT:
                problems.append(f"region {region} is over-full: {demand[region][kind]} {kind} in "
                                f"{supply[kind]} sites ({fill[kind]:.1%}, limit {FILL_LIMIT:.0%})")
        ctx.createRectangularRegion(region, *rectangles[0])
        for x0, y0, x1, y1 in rectangles[1:]:
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    for _, bel in bels_at[(x, y)]:
                        ctx.addBelToRegion(region, bel)
    # A flip-flop fed on M rather than from a LUT on DI is left to the placer, which places it by
    # its connections. With these flip-flops held in their regions too, HeAP took 7 to 20 minutes
    # for each legalisation of the card instead of 8 to 25 seconds
    # (runs/2026-12-22-floorplan-heap.md).
    constrained = 0
    loose = 0
    for name, region in region_of.items():
        if cells[name].type not in KINDS:
            continue
        if cells[name].type == "TRELLIS_FF" and name not in leader:
            loose += 1
            continue
        ctx.constrainCellToRegion(name, region)
        constrained += 1
    free = sum(1 for name, cell in cells.items() if cell.type in KINDS and name not in region_of)
    print(f"floorplan: {constrained} cells in regions, {loose} flip-flops fed on M and {free} other cells "
          f"left to the placer")
elif MODE != "rams":
    problems.append(f"unknown QF_FLOORPLAN mode {MODE}")

print(f"floorplan: {bound} block RAMs bound")
if os.environ.get("QF_FLOORPLAN_OUT"):
    with open(os.environ["QF_FLOORPLAN_OUT"], "w") as handle:
        json.dump(report, handle, indent=1)
if problems:
    for problem in problems:
        print(f"floorplan: {problem}")
    raise RuntimeError(f"floorplan: {len(problems)} problems")
