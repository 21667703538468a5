# Routing of the eight-lane card: congestion at the block RAM rows

The card of commit 05b3575 (71.0 % of the logic cells) and of commit 2c34c11 (68.4 %)
placed on every seed, and router2 came down to a few hundred or a few thousand overused
wires and then moved up and down without finishing. This record gives where the overuse
was, the three changes made for it and the runs that decided them. Every run is nextpnr
0.11.1 at speed grade 8 with the static placer, router2 with the alternate weights and
`--timing-allow-fail`, one seed per processor core, several side by side.

## Where the overuse was

nextpnr's `--router2-heatmap` writes the overuse per tile and per net at every iteration,
and a `--pre-route` script wrote the placement of every cell. On 05b3575, seed 16, at
iteration 78 of router2:

| Unit | Cells | Overuse in the tiles of its cells, per 1,000 cells |
|---|---|---|
| text slots | 15,389 | 127 |
| lane input buffers | 5,453 | 103 |
| management | 4,005 | 90 |
| text front ends without slots | 19,012 | 69 |
| predicate checkers | 25,742 | 47 |
| MAC | 17,109 | 21 |
| link receivers | 8,556 | 7 |

The four rows of block RAM sites of the device are at rows 22, 46, 70 and 82. Per row of
tiles, the overuse within one row of a block RAM row was three to four times that ten rows
away, and 55 % of all overuse lay within three rows of one (iteration 402 of the same run).
The nets with the most overuse were those of the text slots around their tables: the
compare outputs, the data and position buses to the slots, the table outputs and the
table write data. Of the 128 slot tables, 89 had been placed in rows 70 and 82, which are
only 12 rows apart.

## Changes

- Placement by wirelength (`--no-tmdriv`). On the same netlist it left less wire and fewer
  overused wires at every iteration than timing-driven placement, at the cost of the
  placer's clock estimates.
- `flow/ebr_plan.py` binds the slot tables before placement: five lanes' tables in rows 22
  and 46, three lanes' in rows 70 and 82. Plan A, two lanes per row, was also tried.
- The slot tables are written through port A only (commit cff22ee), which takes 12 routed
  pins off each of the 128 slot RAMs. The longest table load grows from 526 to 982 cycles.

## Runs

Overused wires at the given router2 iteration. "Wire" is the placer's wirelength.

| Commit | Placement | Seed | Wire | 20 | 50 | 100 | 200 | 300 | Fewest (iteration) |
|---|---|---|---|---|---|---|---|---|---|
| 05b3575 | timing-driven | 14 | 514,602 | 8,597 | 4,161 | 3,039 | 2,024 | 1,697 | 807 (730) |
| 05b3575 | wirelength | 16 | 492,989 | 6,375 | 3,819 | 2,476 | 1,760 | 1,614 | 1,070 (553) |
| 2c34c11 | timing-driven | 2 | 530,376 | 10,549 | 7,212 | 5,142 | | | 5,034 (104, stopped) |
| 2c34c11 | wirelength | 1 | 496,775 | 7,819 | 4,764 | 3,073 | 2,441 | 2,089 | 1,759 (267, stopped) |
| 2c34c11 | wirelength | 2 | 491,000 | 7,233 | 4,486 | 3,376 | 2,511 | | 2,252 (233, stopped) |
| 2c34c11 | wirelength | 4 | 485,314 | 8,499 | 5,441 | 3,418 | 2,686 | | 2,466 (202, stopped) |
| 2c34c11 | wirelength, plan A | 1 | 494,675 | 8,386 | | | | | 5,944 (45, stopped) |
| 2c34c11 | wirelength, plan B | 1 | 491,052 | 6,273 | 3,448 | 2,341 | 1,573 | 1,107 | 84 (1,222) |
| 2c34c11 | wirelength, plan B | 2 | 492,446 | 6,314 | 3,584 | 2,233 | 1,308 | 1,364 | 219 (1,220) |
| 2c34c11 | wirelength, plan B | 3 | 498,758 | 6,273 | 3,439 | 2,365 | 1,364 | 922 | 242 (772) |
| 2c34c11 | wirelength, plan B | 4 | 480,008 | 5,466 | 3,251 | 1,710 | 984 | 860 | 128 (1,156) |
| cff22ee | wirelength, plan B | 1 | 496,764 | 5,408 | 3,243 | 2,174 | 798 | 581 | 199 (826) |
| cff22ee | wirelength, plan B | 2 | 497,366 | 6,364 | 3,792 | 1,989 | 1,959 | | 1,275 (249, stopped) |
| cff22ee | wirelength, plan B | 3 | 504,005 | 6,159 | 2,972 | 1,852 | 1,155 | 669 | 181 (949) |
| cff22ee | wirelength, plan B | 4 | 482,249 | 4,866 | 2,609 | 1,557 | 801 | 719 | 174 (1,086) |

Runs marked "stopped" were ended to give the better ones the processor. The cff22ee
rows ran `flow/pnr.py` with the options of `make pnr` on the synthesis of that commit. On the
same netlist, plan B took a quarter to a half off at iteration 100 against the same seeds
without it. The port B change is a new netlist, so its seeds are other placements; at
iteration 200 the median of four seeds fell from 1,336 to 978. No run has finished: the
best came down to under a hundred overused wires and then moved between about 100 and 800
for hundreds of iterations.

The placement of cff22ee, seed 4, with the slot tables bound (block RAM rows are the
dotted lines; the darker a tile, the fuller):

![placement, cff22ee, seed 4](2026-12-22-cff22ee-seed4.png)

## What remains

At the lowest points of plan B, seed 1, most of the remaining overuse was in the MAC
region next to the RGMII pins (`ports.g_port[].mac.header_next`, `station_mac`,
`arp_header`, `card_ip`): commit 2c34c11 replaced each port's header shift register with a
byte multiplexer, whose every source bit converges on eight outputs in a small area. When
the count rose again, the added overuse was in the lanes.

## Later: two runs finished

Given more time, two runs finished routing: 2c34c11 with plan B on seed 4 reached no
overused wire at iteration 2,517, and cff22ee on seed 4 (`make pnr`) at iteration 3,649.
The other five seeds of cff22ee were still at 119 to 328 when stopped at iterations 1,786
to 4,840. Their timing and what limited it are in `2026-12-22-full-grade8.md`.
