# Routes of the card of a13570a

The netlist of commit a13570a (the clk_core, clk_tx and link SCLK timing work of
`2026-12-23-clk-core-flash-returns.md` and `2026-12-23-clk-tx-link-paths.md`, and the MAC
header shift register of `2026-12-23-mac-header.md`; 60,471 logic cells, 50,932
flip-flops, 202 block RAMs after packing) was placed and routed at grade 8 in seven runs
side by side, one core each: `make pnr` as committed (HeAP by wirelength, block RAMs bound,
router2 with its alternate weights, seeds 4, 1, 2 and 3), and the static placer,
timing-driven, on seeds 4, 1 and 2 with the same binding and router. Every run used
`--timing-allow-fail`.

| Placement | Seed | Estimate after placement, `clk_core` / `clk_tx` (MHz) | Router2 iterations | Fewest overused wires | Overused wires at the stop |
|---|---|---|---|---|---|
| HeAP by wirelength | 4 | 66.7 / 74.1 | 1,312 | 825 | 1,100 |
| HeAP by wirelength | 1 | 64.9 / 73.4 | 4,823 | 22 | 358 |
| HeAP by wirelength | 2 | 71.5 / 73.1 | 2,901 | 16 | 341 |
| HeAP by wirelength | 3 | 65.1 / 79.2 | 1,034 | 989 | 1,114 |
| static, timing-driven | 4 | 113.5 / 117.1 | 1,171 | 1,073 | 1,695 |
| static, timing-driven | 1 | 88.4 / 113.6 | 967 | 1,084 | 1,347 |
| static, timing-driven | 2 | 99.9 / 119.3 | 1,989 | 175 | 778 |

None finished. They were stopped after three to three and a half hours of routing. HeAP
seeds 1 and 2 came down to 22 and 16 overused wires at their best and then rose again to
a few hundred, as every route of the card since 050d8c6 has done. The static
timing-driven placement of seed 4 is the first placement of the card whose `clk_core` estimate passes (113.5 MHz), with `link1_sclk` at 123.0 MHz the only other
clock below its target besides `clk_tx`:

    Max frequency for clock '$glbnet$link1_sclk': 122.96 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_tx': 117.05 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_core': 113.52 MHz (PASS at 100.00 MHz)

On the other two seeds of the same placer a different link SCLK and RXC fell below 125 MHz
(`link0_sclk` 92.8 and `rxc[1]` 115.8 on seed 1, `link1_sclk` 108.3 and `rxc[2]` 112.9 on
seed 2), so the links' and ports' first registers still depend on where the placer puts
them.

The static placements use fewer wires than the HeAP placements at the same overuse (about
1,330,000 against 1,360,000) but settle higher. On every run the overuse turned between a
few hundred and two thousand wires over its last several hundred iterations, spread over
the lanes, the MACs and the centre (`2026-12-23-congestion-routes.md`). Pictures of the
placements: `2026-12-23-heap-a13570a-seed1.png` and `2026-12-23-static-tmd-a13570a-seed2.png`.

The netlist of 19f2a96 (the two-stage Gray decodes added) was placed once more with the
static placer, timing-driven, seed 4, and stopped before routing. Every clock but
`clk_tx` passes on nextpnr's estimate:

    Max frequency for clock '$glbnet$link1_sclk': 137.65 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$link0_sclk': 135.54 MHz (PASS at 125.00 MHz)
    Max frequency for clock 'rxc[0]': 128.11 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_tx': 100.63 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_core': 109.73 MHz (PASS at 100.00 MHz)

The placement path report puts the `clk_tx` end points over 8 ns in port 2's MAC (28, up
to 10.31 ns, on the read address of its staging RAM, which has no bound site), the result
FIFOs' block RAM read addresses in the lanes (up to 9.20 ns), the result senders (up to
9.18 ns) and the TX reset from the clock block (10.39 ns), and the `clk_core` ones in a
predicate checker's table entry, management's SPI read commit, the table loader and the
task manager (25 end points, up to 10.56 ns).

Not run: grade 7, hold and routed crossing delays (no routed netlist).
