# Full-size place and route of 5cd97ed, speed grade 8

nextpnr-ecp5 on the card synthesized from commit 5cd97ed with `flow/synth.tcl`: 70,765 of
83,640 logic cells (84.6 %), 47,328 flip-flops (57 %), 202 of 208 block RAMs and ten
DCCAs. The runs used the options of `flow/pnr.py` (static placer, timing-driven placement,
router2) on seeds 1, 2 and 3 side by side, with `--timing-allow-fail` added so that a
routed result is written even with timing missed. Two earlier states of the design were
run the same way, 0b04bca (before the loader's narrower input) and a tree with the lane
changes but before the counter taps.

## Placement

Every clock is on a primary clock net, and the strict legalisation finished on every
seed. The placer's estimate in MHz:

| Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| clk_core (100) | 72.2 | 61.0 | 68.8 |
| clk_tx (125) | 98.7 | 94.1 | 102.7 |
| link SCLKs (125) | | 137.9, 149.6 | |
| RXC, worst (125) | | 119.5 | |

![placement, 5cd97ed, seed 2](2026-12-21-full-grade8-5cd97ed-seed2.png)

## Routing

Overused wires after each router2 iteration:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 | 16 | 17 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 5cd97ed, seed 1 | 105,258 | 67,914 | 49,018 | 38,178 | 32,913 | 31,232 | 31,178 | 32,413 | | | | | | | | | |
| 5cd97ed, seed 2 | 102,165 | 63,971 | 42,743 | 30,544 | 23,879 | 20,319 | 17,857 | 16,566 | 16,103 | 15,864 | 15,931 | 16,033 | 16,649 | 18,439 | 19,931 | 21,828 | 24,414 |
| 5cd97ed, seed 3 | 103,344 | 64,275 | 43,261 | 31,699 | 25,609 | 22,707 | 20,936 | 20,376 | 20,524 | 21,077 | 21,963 | 23,606 | 25,122 | | | | |
| 0b04bca, seed 1 | 105,462 | 67,225 | 46,987 | 36,565 | 31,568 | 29,479 | 28,606 | 28,004 | 29,106 | 30,031 | 31,677 | 34,076 | | | | | |
| lanes cut, seed 2, wirelength-driven | 106,668 | 64,803 | 44,493 | 34,720 | 31,022 | 29,887 | 30,035 | 31,359 | 33,336 | 35,322 | | | | | | | |

Each run was stopped once its overuse had risen for several iterations. Seed 2 came
lowest, 15,864 overused wires at iteration 10 against 46,886 on 3086249, and then turned
like every run before it. The spread between seeds (15,864 to 31,178) is as large as the
gain of the last two commits, so the placement decides as much as the netlist at this
density.

The seed 2 placement was then routed again with router2's alternate weights
(`--router2-alt-weights`). Each iteration took about a minute instead of two to three, the
first left far fewer wires overused, and the count kept falling where the default weights
had turned:

| Iteration | 1 | 5 | 10 | 15 | 20 | 25 | 30 | 35 | 39 | 42 |
|---|---|---|---|---|---|---|---|---|---|---|
| Seed 2, alternate weights | 60,916 | 30,194 | 21,248 | 18,631 | 16,941 | 15,241 | 14,093 | 13,355 | 13,101 | 13,241 |

    Info:     iter=39 wires=1400441 overused=13101 overuse=13177 archfail=NA

From iteration 35 on it stayed between 13,101 and 13,359, so it too has stopped
converging, at a lower level. `flow/pnr.py` now passes the alternate weights. The run was
still going when this record was written and was not followed further.

router1 was tried on three netlists (the clock and control-set fixes alone, the lane cuts,
0b04bca) and stalled each time. On the first, 207,660 of 324,446 arcs were still queued
after 154,000 iterations and 20 minutes, at 90 to 170 seconds per thousand iterations by
then. On the later two about 297,000 to 308,000 arcs stayed queued. These runs were
stopped.

A router2 heat map at iteration 6 of the run before the counter taps puts 28 % of the
overuse in the text front ends, 21 % in the predicate checkers, 10 % in the loader, 8 % each
in management and the MACs, 7 % in the task manager and 5 % in the lane input buffers
(against 48 % in the text front ends on 3086249). By net, the most overuse was on the
loader's 512-bit input register (2,969), the text front end's word broadcast to its slots
and the slots' compare results (1,979 and 1,897), the task manager's link heads and
per-lane descriptor words (1,887 and 1,858), the MACs' per-lane result words (1,769), the
slot tables' outputs and addresses (1,454 and 1,273) and the management counter copies
(1,053). Commits 0b04bca and 5cd97ed removed the counter copies and the loader register.

## Not checked

No run completed, so there is no routed timing, hold check, routed crossing delay or
bitstream.
