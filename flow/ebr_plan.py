# nextpnr-ecp5 --pre-place script: block RAM sites of the text slot tables
#
# The LFE5U-85F has four rows of block RAM sites, and the card uses nearly all of them. Left
# to the placer, most slot tables went to the two rows that are 12 tiles apart, and routing
# stalled in the slices between them, where each slot's compares sit next to its tables.
# Five lanes' tables are therefore placed in the two outer rows and three lanes' in the two
# close rows. Every other block RAM is left to the placer.
import re

rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, loc.z, bel))
for y in rows:
    rows[y].sort(key=lambda site: (site[0], site[1]))
row_ys = sorted(rows)
assert len(row_ys) == 4, f"ebr_plan: expected four block RAM rows, found {row_ys}"

slot_rams = {}
for item in ctx.cells:
    cell = item.second
    if cell.type != "DP16KD":
        continue
    match = re.match(r"g_lane\[(\d)\]\.lane\.text_front_end\.g_slot\[(\d)\]\.slot\.g_table\[(\d)\]\.ram$",
                     item.first)
    if match:
        key = (int(match.group(2)), int(match.group(3)))
        slot_rams.setdefault(int(match.group(1)), []).append((key, cell))


def span(row, start, count):
    return [(row_ys[row], start + k) for k in range(count)]


# sites by row and index along the row, sixteen per lane
blocks = [(0, span(0, 0, 16)), (1, span(0, 18, 16)),
          (2, span(0, 36, 8) + span(1, 0, 8)),
          (3, span(1, 10, 16)), (4, span(1, 28, 16)),
          (5, span(2, 2, 16)), (6, span(2, 30, 8) + span(3, 30, 8)),
          (7, span(3, 2, 16))]

bound = 0
for lane, sites in blocks:
    rams = sorted(slot_rams.get(lane, []), key=lambda entry: entry[0])
    assert len(rams) == len(sites), f"ebr_plan: lane {lane} has {len(rams)} slot tables"
    for (key, cell), (y, index) in zip(rams, sites):
        ctx.bindBel(rows[y][index][2], cell, STRENGTH_USER)
        bound += 1
print(f"ebr_plan: {bound} slot tables placed")
