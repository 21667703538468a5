# Floorplan regions placed with HeAP

The card of commit 3ff636f (106,131 cells after nextpnr's pack: 58,383 LUTs, 46,866
flip-flops, 516 RAMW cells, 202 DP16KD) was placed on seed 4 in the regions of
`flow/floorplan.py` with nextpnr 0.11.1's HeAP placer, by wirelength. The earlier runs
below failed or were stopped, and the one that legalised went on to route. Its options are
those that `flow/pnr.py --floorplan regions` now passes:

    QF_FLOORPLAN=regions nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json card.pnr.json
      --lpf constraints/qf_card.lpf --seed 4 --placer heap --placer-heap-cell-placement-timeout 0
      --router router2 --router2-alt-weights --timing-allow-fail --no-tmdriv
      --pre-place flow/floorplan.py

## Clusters split between regions

With the script of commit b00baa8, HeAP stopped at its first legalisation:

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_91$CCU2_COMB0' of type
    'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.

The packer places some groups of cells as one cluster, and a cluster is legal only where
every cell of it is inside its own region. nextpnr's Python API does not show clusters, so
the pins that join them were found on small designs: the two cells of each pair below were
constrained to regions far apart and placed with HeAP, and a cluster fails to legalise.

| Pair of cells | One cluster |
|---|---|
| CCU2C to CCU2C on FCO to FCI, with the packer's feed-in and pass-out CCU2C | yes |
| LUT, CCU2C or distributed RAM output to a flip-flop on DI | yes |
| LUT to a second flip-flop, which the packer moves to M | no |
| LUT to LUT under a PFUMX (F to F1), PFUMX to L6MUX21 (OFX to FXA, FXB) | yes |
| LUT to LUT, distributed RAM output to LUT | no |

The LUTs of a distributed RAM and its RAMW cell (WDO and WADO to WD and WAD, and two LUT
cells with no nets that are named after the RAMW cell) come from one cell and were not
split in these tests. The script joins them as well. The card has no PFUMX or L6MUX21 after
the pack.

The failing cell is the feed-in of a carry chain named in the task manager
(`tasks.discard_TRELLIS_FF_DI_1_Q_CCU2C_A0...`), whose 16 sums are registered on DI by
management's `counters.discarded` flip-flops. That cluster had 18 cells in `tasks` and 16 in
`management`. The feed-in itself had been put in `tasks` by the neighbour vote. Of the
card's 19,137 clusters, 152 had cells in two regions (10 carry chains, 142 LUT and
flip-flop pairs) and 118 more had cells both in and out of regions.

The script now rebuilds the clusters from those pins and puts every cell of a cluster in
the region that most of its named cells are in, ties going to the first region name. This
moved 898 cells. It also fails a region narrower than its longest carry chain, at eight
LUTs a tile (5 tiles at most on the card). `tests/flow/test_floorplan.py` places a chain and
a distributed RAM of lane 0 registered in lane 1 (`tests/cases/floorplan_chain.v`) with
HeAP, and the script of b00baa8 fails it with the same kind of error on its feed-in cell.

## Attempts per cell

With whole clusters, the run stopped at the first legalisation after 2 minutes:

    ERROR: Unable to find legal placement for cell 'ports.g_port[0].mac.udp_folded_TRELLIS_FF_Q_6'
    of type 'TRELLIS_FF' after 10001 attempts

HeAP's attempt limit is meant to be the cell count squared over the option's value (8 by
default), but the square is computed in a 32-bit integer, which overflows above 46,340
cells, and the limit falls back to 10,000 (read in a stored copy of the HeAP placer's
source, `PlacerHeapCfg`). A value of 300,000 still printed 10,000 attempts, so the option
is given as 0, which removes the limit.

## Flip-flops fed on M

Without the limit and with every flip-flop in its region, HeAP's first two iterations took
420 s and 1,195 s (legal wirelength 1,380,567 and 1,183,157), and the run was stopped
after 36 minutes. The 22,957 flip-flops that the packer feeds on M, which are in no
cluster, are now left to the placer. Flip-flops on a LUT's DI stay in the LUT's region.

| Script and options | Result |
|---|---|
| b00baa8, attempt limit 10,000 | split cluster, stops at the first legalisation |
| whole clusters, attempt limit 10,000 | stops at the first legalisation after 2 min |
| whole clusters, no limit, every flip-flop in its region | 420 s and 1,195 s for iterations 1 and 2, stopped |
| whole clusters, no limit, flip-flops on M free (918daac) | legalised, 31 HeAP iterations in 363 s, 6 to 24 s each |

The placement took about 11 minutes: HeAP 363 s (202 s of it strict legalisation), then
the annealing refinement 220 s, which took the wirelength from 747,853 to 623,335.

    Info: HeAP Placer Time: 363.45s
    Info:   of which strict legalisation: 202.45s
    Info:   at iteration #34: temp = 0.000000, timing cost = 0, wirelen = 623335

## Placement

| Region | Tiles | Logic cells | Flip-flops |
|---|---|---|---|
| macs | 1,353 | 6,183 (62.8 %) | 6,779 (68.9 %) |
| link0, link1 | 460 each | 2,427, 2,449 (72.2 %, 72.9 %) | 1,969, 1,975 (58.6 %, 58.8 %) |
| tasks | 736 | 3,762 (70.0 %) | 2,941 (54.7 %) |
| lane0 to lane7 | 915 to 1,056 | 4,900 to 5,065 (63.3 to 72.2 %) | 3,448 to 3,518 (44.6 to 50.6 %) |
| management | 420 | 1,875 (55.8 %) | 2,458 (73.2 %) |

The flip-flop columns count every flip-flop of the unit, also those left to the placer.
77,781 cells were constrained, 22,957 flip-flops fed on M and 5,027 other cells were left
to the placer, and 188 block RAMs were bound.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 58,383 (69 %) | 83,640 |
| TRELLIS_FF | 46,866 (56 %) | 83,640 |
| TRELLIS_RAMW | 516 (4 %) | 10,455 |
| DP16KD | 202 (97 %) | 208 |
| TRELLIS_IO | 82 (22 %) | 365 |

The same netlist and seed were placed with HeAP and the block RAM binding alone
(`QF_FLOORPLAN=rams`) for comparison. The regions cost a quarter more wirelength:
747,853 against 557,345 after HeAP and 623,335 against 499,314 after refinement. The
placer's estimates before routing, in MHz:

| Clock | Regions | Block RAMs only | Target |
|---|---|---|---|
| `clk_core` | 52.27 | 52.27 | 100 |
| `clk_tx` | 50.56 | 65.30 | 125 |
| `link0_sclk`, `link1_sclk` | 129.15, 128.22 | 97.17, 113.60 | 125 |
| `rxc[0]` to `rxc[3]` | 141.60, 152.04, 169.95, 183.32 | 155.11, 128.95, 138.72, 191.83 | 125 |
| `clk_ref` | 75.02 | 112.79 | 25 |

![placement of seed 4 in its regions](2026-12-22-floorplan-heap-seed4.png)

## Routing

Both placements were routed with router2 and the alternate weights. The placement in
regions does not route: its overused wires stopped falling at about 21,000 after router
iteration 18, while the iterations slowed from about 30 s to about 7 minutes. It was
stopped at iteration 37 after 1 h 40 min of routing. The placement with the block RAMs
bound alone fell as the earlier cards did and was at 547 overused wires at iteration 965,
after 55 minutes of routing, when this record was written. Its run ends at a time-out
without a finished route.

| Router iteration | 1 | 6 | 14 | 26 | 37 | 965 |
|---|---|---|---|---|---|---|
| Regions, overused wires | 59,069 | 28,067 | 22,351 | 20,812 | 21,055 | |
| Block RAMs only, overused wires | 50,253 | 13,581 | 6,660 | 4,796 | 4,116 | 547 |

No heat map of the congestion was made. The regions fill each unit's LUT sites to 56 to
73 % and leave the placer no room to spread a congested unit, and about 1,300 nets join
cells of different regions (counted on a dump of nextpnr's pack). Some of them join two lanes: a LUT named under
lane 1 (`g_lane[1].lane.text_front_end.slot_we_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_B_Z_LUT4_Z_6`)
feeds a `slot_we` register of lane 5 on DI, so that pair sits in one lane and wires to the
other. Why synthesis named the LUT after lane 1 was not traced. Neither cause was measured.

## Not checked

Neither run wrote a netlist, because the netlist is written only after routing. That each cell
is inside its region rests on nextpnr's legaliser, which rejects a bel outside the cell's
region, and where the flip-flops fed on M were placed was not measured. Only seed 4 was
placed, and neither route finished.
