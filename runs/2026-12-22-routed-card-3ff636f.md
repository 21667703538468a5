# The card with registered boundaries routed, with hold and crossing delays

The card of commit 3ff636f (registered unit boundaries, I/O register stages, 64-bit
counters; 58,383 logic cells, 46,866 flip-flops, 202 of 208 block RAMs after packing)
had not finished routing with the static placer. Four placements of the same netlist
were routed side by side on seed 4, each with router2 and its alternate weights and the
block RAMs bound by `flow/floorplan.py` unless stated. Only the HeAP placement routed.

| Placement | Router2 iterations | Overused wires at the end | Outcome |
|---|---|---|---|
| static, by wirelength, block RAMs bound | 1,059 | 1,055 | stopped after 2 h 35 min |
| static, by wirelength, no binding | 374 | 2,050 | stopped after 1 h 10 min |
| static, timing-driven, block RAMs bound | 1,383 | 892 | stopped after 2 h 53 min, between 786 and 1,151 over its last 400 iterations |
| HeAP, by wirelength, block RAMs bound | 3,209 | 0 | routed in 2 h 12 min in total |

The HeAP placement spreads the logic more than the static placer (1,301,946 wires against
1,281,709 at the same overuse) and its overuse kept falling where the static placements
turned between about 800 and 1,600. A router2 congestion map of the static placement
(`--router2-heatmap`, iteration 118) put most overuse in the upper middle of the device,
on general wires (H02, V02, H06 and the switch-box wires), in nets of the text front ends
(1,295 overused wire uses), the four MACs (943) and the lane input buffers (210). No block
RAM wire was overused.

## Routed timing (seed 4, HeAP, not timing-driven)

    Max frequency for clock '$glbnet$link1_sclk': 129.37 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$link0_sclk': 114.01 MHz (FAIL at 125.00 MHz)
    Max frequency for clock 'rxc[0]': 105.25 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_tx': 74.28 MHz (FAIL at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_core': 58.58 MHz (FAIL at 100.00 MHz)

`rxc[1]` to `rxc[3]` reached 130.1, 137.0 and 166.7 MHz and `clk_ref` 92.2 MHz, all
passing. Routing is most of every limiting path:

| Clock | Path | Delay | Routing |
|---|---|---|---|
| `clk_core` | lane 1's registered `in_open` through its text front end, the table loader's finish logic and the task manager's lane word back into the lane | 17.07 ns | 15.23 ns |
| `clk_tx` | lane 0's result FIFO flush acknowledge through the result sender's cancel and send into the FIFO's read address | 13.46 ns | 11.81 ns |
| `link0_sclk` | frame end flag through acceptance and commit into the frame buffer's write pointer enable | 8.77 ns | 7.66 ns |
| `rxc[0]` | receive data register to the PAUSE toggle, one 5.06 ns wire | 9.50 ns | 8.21 ns |

The `clk_core` path runs through the table loader, which the lanes now reach through
registered stages (commit 216a1de), and which left to the placer had taken block RAM
sites at the device edges (its descriptor store at x 23 against its logic at x 62 in the
placement of 216a1de); `flow/floorplan.py` now keeps it two centre sites in each of the
middle rows. These timings are of a placement by wirelength alone.

## Hold and crossing delays on the routed card

`make signoff-hold` and `make signoff-delays` were run by hand on this routed netlist with
the synthesized netlist of 3ff636f. The hold check first reported 114 problems: the 18
IDDRX2F gearings that it cannot judge (known issue 8) and 96 paths from the link frame
buffers' block RAMs into the frame port senders, which it took as launched by the write
clock. In the 36-bit organization port A writes and port B reads, and the whole read word
leaves on DOA and DOB at the read clock; with that fixed (`flow/signoff/hold.py`, commit
d9bfa89) those paths are judged within `clk_core`:

    hold check: 2399 endpoints examined, 218 paths judged, 5921 paths into listed crossings, 18 IDDRX2F gearings
    HOLD FAIL (18 problems)

Every judged path meets hold; the smallest margin is 0.524 ns, at an RGMII input register
into its fabric register. The 18 problems are the gearings, which stay unjudged.

The crossing-delay check timed 274 of the 324 listed crossings. Four failed against the
table's 8 ns for the ARP reply data held from `rxcN` into the MAC's `header_byte`
(8.43 to 10.11 ns). The specification bounds held handshake data by two destination
periods, and the table row carried one; with the row at 16 ns every crossing passes. The
longest are a result sender's held word at 10.53 ns against 16 ns and the RXC monitor's
toggle at 10.17 ns against 40 ns.

The bitstream of this routed card packs (`ecppack --compress`, 1.8 MB, not committed).

Placement picture: `2026-12-22-routed-3ff636f-heap-seed4.png`.

## Placement estimates and the path report

nextpnr prints no critical path before routing, so `flow/place_paths.py` (commit ef5fd70)
walks the placed netlist with nextpnr's own connection estimates and fixed cell delays and
lists the worst paths of every unit over its period. On `result_send` alone its worst path
(5.11 ns) came within 2 % of the routed figure (5.03 ns). On the card, timing-driven
static placement raised nextpnr's own estimates from 62.6 to 75.5 MHz for `clk_core` and
from 64.8 to 88.7 MHz for `clk_tx`, and every link and RXC clock passed; the end points
still over their period were in the table loader, management and its flash port, the task
manager, the predicate checkers, a few text front end error paths, the stager's port
selection, the lane queues' cancel and the MAC reset nets.

Not run: a timing-driven HeAP placement of this netlist, any other seed, grade 7.
