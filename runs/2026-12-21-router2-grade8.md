# Full-size routing with router2, speed grade 8

nextpnr-ecp5 on the whole card synthesized from commit 3153a10 (74,433 of 83,640 logic
cells, 56,997 flip-flops, 202 of 208 block RAMs), three runs side by side with
`--router router2`: the static placer on seeds 1 and 2 and the heap placer on seed 1. The
runs were made by hand with the options of `flow/pnr.py` plus `--router router2` and
`--timing-allow-fail`, so that a routed result would have been written even with timing
missed. None reached one. The run decided that the card cannot be routed at this density,
whatever the placer or seed.

## Placement

The placer's estimate after placement, in MHz:

| Clock | Static, seed 1 | Static, seed 2 | Heap, seed 1 |
|---|---|---|---|
| clk_core (100) | 64.4 | 68.7 | 56.0 |
| clk_tx (125) | 105.4 | 76.5 | 83.6 |
| link0_sclk (125) | 82.4 | 104.7 | 104.7 |
| link1_sclk (125) | 102.1 | 141.6 | 135.5 |
| eth_rxc, worst (125) | 75.2 | 109.5 | 64.2 |

The static placer took about 25 minutes with three runs side by side, the heap placer 65
minutes (49 of analytical placement and 16 of annealing).

![placement, static placer, seed 2](2026-12-21-router2-seed2.png)

The picture (`flow/placement_png.py`) shows the logic spread evenly over the whole device,
with no region left for the router.

## Routing

Overused wires after each router2 iteration:

| Iteration | Static, seed 1 | Static, seed 2 | Heap, seed 1 |
|---|---|---|---|
| 1 | 130,615 | 122,734 | 130,124 |
| 2 | 95,154 | 85,038 | 95,409 |
| 3 | 79,672 | 66,640 | 81,265 |
| 4 | 74,373 | 59,481 | 76,539 |
| 5 | 76,066 | 57,153 | 78,048 |
| 6 | 78,781 | 58,094 | |
| 7 | | 60,662 | |
| 8 | | 64,958 | |
| 9 | | 69,241 | |

    Info:     iter=5 wires=1530371 overused=57153 overuse=59456 archfail=NA
    Info:     iter=9 wires=1589746 overused=69241 overuse=72235 archfail=NA

Each run reached its fewest overused wires after four or five iterations and then rose
again, so the router was stopped there (about an hour of routing each). The earlier router1
runs on commit 585ddbf (`2026-12-21-full-grade8.md`) had likewise not converged.

## Cause and next step

About 60,000 of 1.5 million wires stay overused on every placement, so the demand for
routing exceeds what the device offers at 89 % of its logic cells, and no placer setting
fixes that. The card has to shrink well below 80 % of the logic cells before a run can
complete. Commit adaccaa (the text front end, 325 cells a lane) is a first step; the
specification's resource budget names what remains.

## Not checked

No routed figure, hold check or bitstream exists. The run with placement alone and a timing
report (`--no-route`) on seed 2 wrote no critical path, so the paths that limit the
placer's estimate are not named.

## Second attempt, commit 3086249

After the text front end and the predicate checker were cut down, the card packs into
70,066 logic cells (83.8 %). Three runs were started side by side on its netlist: the
static placer with router2 on seed 1, the static placer without timing-driven placement
(`--no-tmdriv`) with router2 on seed 2, and the static placer with router1 on seed 3.

The two timing-driven runs (seeds 1 and 3) stayed in the static placer's final strict
legalisation of 88,049 cells for 54 minutes, against about two minutes on every earlier
netlist, and were stopped there. Two more timing-driven runs on the same netlist did no
better: the static placer on seed 4 stayed in the same step for 14 minutes before it was
stopped, and the heap placer on seed 1 stopped with an error:

    ERROR: Unable to find legal placement for cell 'g_lane[2].lane.predicate_checker.tables.held_TRELLIS_FF_Q_99'
    of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.

A flip-flop can share a slice only with flip-flops of the same clock, clock enable and
set or reset. The netlist of 3086249 has 2,586 such control sets, of which 1,486 hold one
or two flip-flops (1,873 flip-flops in all), against 2,457, 1,339 and 1,463 for 3153a10,
so at this density the legaliser runs short of slices that a small control set can use.
This is a reading of the netlists, not a proven cause.

The run without timing-driven placement placed in 13 minutes. Its placer estimate gave
`clk_core` 44.9 MHz, `clk_tx` 73.5 MHz and the link SCLKs 100.4 and 103.0 MHz. Overused
wires after each router2 iteration:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|
| Overused | 118,172 | 75,867 | 56,474 | 48,642 | 46,886 | 47,746 | 50,422 | 54,939 | 60,977 | 66,965 |

The 5 % fewer cells and the wirelength-driven placement lowered the minimum from 57,153 to
46,886, but the run turned at the same iteration and rose again.

![placement, 3086249, seed 2, no timing-driven placement](2026-12-21-router2-3086249-seed2.png)

A repeat of the same run with `--router2-heatmap` gives where the overuse sits at iteration
5. By net, the text front ends carry 48 % of it, the predicate checkers 17 %, the shared
slot-table loader 7 %, top-level nets (resets among them) 6 %, management and the task
manager 5 % each, the lane input buffers 5 % and the MACs 5 %. The nets with most overuse
are the loader's write strobes, the task manager's lane-open enables and each lane's
slot-table write data, each of which fans out to every slot of a lane or to every lane. By
position the overuse is spread over the whole width of the device and is about twice as
dense in the lower third as in the upper third.

So the lanes themselves, not only the buses between shared units and lanes, must shrink:
the text front end's eight slots, each with two block RAMs and four byte lanes of compare
logic, are where the routing runs out.
