# Routability of the card: six-lane calibration, placer and mapping trials, area cuts

The card of commit a1a3803 (the RTL of 5cd97ed) does not route at 84.6 % of the logic cells,
and the router's overuse was spread over the whole device rather than gathered at a few
nets. To find the fill at which nextpnr routes this design, a copy of the card with lanes 6
and 7 tied off in `qf_card_top` (every other unit and every pin unchanged) was synthesized
with `flow/synth.tcl` and run through the options of `flow/pnr.py` (static placer,
timing-driven, router2 with the alternate weights, `--timing-allow-fail`) on seeds 1 and 2.
This is a calibration run, not a result for the product.

## Six lanes

| | Eight lanes (5cd97ed) | Six lanes |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 70,765 (84.6 %) | 58,123 (69.5 %) |
| Flip-flops | 47,328 (56.6 %) | 39,913 (47.7 %) |
| Block RAMs | 202 | 156 |
| Wirelength after placement | 564,440 | 388,990 |

Seed 2 routed completely in 437 router2 iterations (23 minutes, 40 minutes in all), and
ecppack packed the result. Seed 1 came down to two or three overused wires by iteration 500
and was still running when this record was written.

| Iteration | 1 | 5 | 10 | 20 | 50 | 100 | 200 | 300 | 400 | 437 |
|---|---|---|---|---|---|---|---|---|---|---|
| Overused wires | 42,611 | 12,409 | 5,542 | 2,101 | 665 | 140 | 42 | 3 | 1 | 0 |

![placement, six lanes, seed 2](2026-12-21-six-lanes-seed2.png)

Routed frequencies against the clock table, in MHz:

| Clock | Target | Placer estimate | Routed |
|---|---|---|---|
| clk_core | 100 | 61.9 | 68.3 |
| clk_tx | 125 | 90.6 | 115.0 |
| link0_sclk, link1_sclk | 125 | | 139.9, 142.2 |
| rxc[0] to rxc[3] | 125 | 110.6 to 140.0 | 119.8, 153.0, 133.2, 146.5 |
| clk_ref | 25 | 109.0 | 139.6 |

The slack histogram has only a few bins below zero (worst -4.6 ns), so most endpoints meet
their clocks and a small number of paths set the figures. What limited each failing clock:

- clk_core. The core reset net (4.73 ns of general routing from its synchronizer to the
  lane input buffers) entered `in_ready` of every lane, and from there the distributor's
  pop decision ran through seven LUTs across the device to the clock enable of the task
  manager's head register (1.84 ns logic, 12.80 ns routing).

      Info:    routing  4.73  5.13 Net rst_core (106,7) -> (54,37)
      Info:    routing  2.28 14.63 Net tasks.head_first[1]_LUT4_A_Z_LUT4_D_Z_LUT4_C_Z (90,30) -> (89,48)

- clk_tx. The stager's write decision fans out to clock enables 33 rows away and back
  (`ports.stager.ram_we`, 7.58 ns of 8.70 ns in routing).
- rxc[0]. The receive register after port 0's input DDR cell was placed 48 columns from the
  receiver logic (4.59 ns on one net).

Since commit 748549e the lane input buffer holds its full flags set in reset instead of
gating `in_ready` with the reset net. The distributor's combinational pop across eight
lanes, the stager's enable fanout and the placement of the receive paths are open.

## Eight lanes, other placers and mappings

With the same options on the eight-lane netlist of 5cd97ed:

| Run | Wirelength after placement | Fewest overused wires (iteration) | Stopped at |
|---|---|---|---|
| static, seed 2 (earlier record) | 564,440 | 12,743 (61) | 61 |
| static, seed 4 | 603,396 | 18,543 (38) | 38 |
| heap placer, seed 1 | 678,147 | 21,479 (30) | 30 |
| heap placer, seed 2 | 660,473 | 17,425 (52) | 52 |
| wide LUTs, static, seed 1 | 564,840 | 14,872 (55) | 58 |
| wide LUTs, static, seed 2 | 590,346 | 21,209 (28) | 33 |

Four runs were still falling slowly when they were stopped, far from zero, and the two
wide-LUT runs had levelled off or turned up. The heap placer leaves 17 to 20 % more wire
than the static placer and routes no better. The wide-LUT netlist is the same flow without `-nowidelut`: 57,080 LUT4, 5,665 PFUMX and
282 L6MUX21 against 56,304 LUT4, 71,531 logic cells (85.5 %) after packing.

## Conclusion of the trials

At 69.5 % of the logic cells the card routes, and at 84.6 % it does not on any placer, seed,
LUT mapping or weight tried. The difference is fill, not a few bad nets, so the card had
to lose cells: about 12,000, a sixth.

## Eight lanes after the area cuts

Two sources of cells were cut. nextpnr adds a feed-in CCU2C ahead of every carry chain
whose first carry-in is connected and a pass-out CCU2C after every connected last
carry-out, and Yosys leaves both connected: on 5cd97ed, 1,654 logic cells were such
cells, 725 of the pass-outs on carry-outs that nothing reads. `flow/ecp5_alu.v` and
`flow/trim_carry.py` remove most of them (2,078 cells on the same RTL). The text front end,
predicate checker, link receivers, task manager and management were then cut down. Same
options, seeds 1 to 3:

| Commit | Logic cells | Flip-flops | Seed | Wirelength | Overused wires at iteration 1, 5, 10, 20, 30, 50 | Fewest (iteration) |
|---|---|---|---|---|---|---|
| 8ae12e4 | 63,470 (75.9 %) | 45,616 | 1 | 585,088 | 58,496, 30,156, 21,574, 17,688 | 16,110 (25, stopped) |
| 8ae12e4 | | | 2 | 565,785 | 57,046, 25,903, 17,500, 11,761, 10,560, 8,894 | 7,493 (61) |
| 8ae12e4 | | | 3 | 551,457 | 56,696, 26,276, 17,449, 12,713, 10,909, 10,642 | 9,411 (67) |
| c72434d | 59,899 (71.6 %) | 44,655 | 1 | 563,764 | 55,746, 24,329, 17,700, 11,741, 10,948 | 10,523 (26, stopped) |
| c72434d | | | 2 | 531,111 | 55,215, 22,918, 14,449, 8,703, 7,494, 5,582 | 4,327 (69) |
| c72434d | | | 3 | 564,597 | 54,746, 23,734, 15,340, 10,423, 8,422, 6,314 | 5,595 (60) |
| six lanes | 58,123 (69.5 %) | 39,913 | 2 | 388,990 | 42,611, 12,409, 5,542, 2,101, 665 | 0 (437) |

At 71.6 % router2 keeps converging where it stalled at 84.6 %, but an order of magnitude
above the six-lane copy at the same iteration, and ever more slowly: on seed 2 it had
3,493 overused wires at iteration 89, 2,713 at 133, 2,388 at 191 and 1,184 at 318, about
10 to 14 seconds per iteration, and then moved between about 1,200 and 2,100 up to
iteration 511 without finishing; seed 3 had 2,827 at iteration 292. Seeds 5 and 7 of
the same netlist, started later, reached 5,026 (iteration 102) and 6,761 (82); they and
seeds 1, 4, 6 and 8 were stopped to give the others the processor. The placer's estimate
of `clk_core` was 66.5, 67.6 and 60.3 MHz on seeds 1 to 3, and of `clk_tx` 107.6, 90.6
and 95.4 MHz. Seeds 2 and 3 were still routing when the session's work was committed, so
their end is not recorded here.

![placement, c72434d, seed 2](2026-12-21-routability-c72434d-seed2.png)

Commit 05b3575 moved the port counters of the MAC into `clk_core` (59,378 cells, 71.0 %,
42,786 flip-flops). Seeds 2 and 3 of it reached 10,721 overused wires at iteration 25 and
10,641 at iteration 40, close to c72434d at the same iterations, and were stopped. Seeds 1
and 4 to 10, started later, were between 7,263 and 17,077 overused wires after 19 to 43
iterations when this record was last updated; the best of them (seed 5, 7,263 at
iteration 43) was a little behind seed 2 of c72434d at the same point.

## Not checked

Hold time (nextpnr-ecp5 reports setup only). The six-lane image is not the product, so its
bitstream was not kept and none of its figures is claimed for the card.
