# Placement estimates of the integrated timing work

The card of 3ff636f routed on seed 4 at 58.6 MHz for `clk_core` and 74.3 MHz for `clk_tx`
(`2026-12-22-routed-card-3ff636f.md`). A route of the card takes two hours or more, so the
fixes that followed were measured after placement: static placement, timing-driven, seed
4, block RAMs bound by `flow/floorplan.py`, with `flow/place_paths.py` listing the end
points over the period. The figures are nextpnr's own estimates after placement, which
came out about a seventh below the routed figures on earlier runs of this card, and the
report's count of end points over the period.

| Netlist | `clk_core` | over 10 ns | `clk_tx` | over 8 ns | `link0_sclk`, `link1_sclk` | lowest RXC |
|---|---|---|---|---|---|---|
| 3ff636f | 75.5 | 533 | 88.7 | 794 | 176.1, 147.2 | 130.2 |
| 216a1de, table loader behind the lane stages | 71.5 | 568 | 80.3 | 642 | 161.0, 156.8 | 144.1 |
| 216a1de, loader block RAMs at the centre | 80.4 | 337 | 92.7 | 604 | 164.3, 153.4 | 140.4 |
| 050d8c6, lanes, egress, management and task manager | 103.9 | 49 | 92.9 | 165 | 138.0, 136.8 | 171.1 |
| 050d8c6, three MACs' staging RAMs in the top row | 104.4 | 31 | 100.2 | 65 | 153.4, 121.3 | 134.5 |

The loader's stages alone did not help, because its descriptor store had taken block RAM
sites at the left edge (x 23) while its logic sat near the task manager (x 62): the worst
`clk_core` path ran 6.5 ns on one wire inside the loader. Keeping it two sites at the
centre of the middle rows removed the loader from the list. The lanes', egress,
management and task manager changes of 050d8c6 are described in
`2026-12-22-clk-core-lanes.md`, `2026-12-22-clk-tx-placement.md` and
`2026-12-22-clk-core-management.md`. On 050d8c6 the worst `clk_tx` path ended at port 0's
staging RAM (10.87 ns), which the placer had put far from its MAC; binding the staging
RAMs of ports 0, 1 and 3 next to their pins took `clk_tx` to 100.2 MHz, and port 2, for
which the top row has no free site, is now the worst (10.06 ns, 19 end points). In that
last placement `link1_sclk` fell to 121.3 MHz on the frame buffer's drop request, a path
that no change touched, which shows how far one placement moves a path near its limit.

Still over after the last placement: `clk_core` in management's flash gap counter
(11.00 ns), the task manager's return counters (10.56 ns) and the flash chip select
(10.25 ns); `clk_tx` in port 2's MAC, a result sender's word and two result FIFO read
counters.

None of these placements was routed. Routes of other placements of the same netlists
were stopped unfinished at the end of the session:

| Netlist, placement | Seed | Router2 iterations | Overused wires at the stop |
|---|---|---|---|
| 216a1de, HeAP timing-driven | 1 | 1,303 | 2,527 (between 800 and 2,500 over its last 400 iterations) |
| 050d8c6, HeAP by wirelength | 4 | 3,377 | 607 (down to 314 at iteration 797, then 300 to 950) |
| 050d8c6, HeAP by wirelength | 1 | 1,726 | 1,303 |

Timing-driven HeAP placement of 216a1de failed to legalise on seeds 2 and 4 (a reset copy
flip-flop after 10,001 attempts), and the two HeAP runs of 050d8c6 failed the same way
until started with `--placer-heap-cell-placement-timeout 0`, which `flow/pnr.py` now
passes. The card of 050d8c6 has about 1,200 more logic cells and 3,000 more flip-flops than
that of 3ff636f, which routed on seed 4 after 3,209 iterations; its router settled higher.
Not run: other seeds, grade 7.
