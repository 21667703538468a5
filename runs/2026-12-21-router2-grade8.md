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
