# Router congestion of the card and the placements tried against it

The routes of commit 050d8c6 had settled between 300 and 950 overused wires for thousands
of router2 iterations. This round read router2's congestion maps (`--router2-heatmap`,
which writes the overuse per tile and per net at every iteration) against the placement
(`flow/place_paths.py` with `QF_PLACEMENT_OUT`) to find where the overuse sits, and tried
the placements that the maps pointed to. Every run is grade 8, router2 with its alternate
weights, block RAMs bound by `flow/floorplan.py` (`QF_FLOORPLAN=rams` unless stated) and
`--timing-allow-fail`, on the synthesized netlist of commit debecb0 (whose RTL is that of
51e45da), one core each, side by side.

| Run | Placement | Seed | Estimate `clk_core`, `clk_tx` (MHz) | Overused wires at iteration 100, 200, 400 | End |
|---|---|---|---|---|---|
| w3b9 | HeAP by wirelength, default density (0.9), as `make pnr` | 3 | 61.9, 72.4 | 1,674, 892, 718 | stopped by its time limit of 4 h 43 min at 5,789 iterations, 162 (fewest 98) |
| w4b7 | HeAP by wirelength, density 0.7 | 4 | 62.8, 78.0 | 2,464, 1,798, 1,366 | stopped at 553 iterations, 1,592 |
| w2b7 | HeAP by wirelength, density 0.7 | 2 | 59.6, 74.8 | 2,911, 1,899, 1,398 | stopped at 500, 1,426 |
| t4b7 | HeAP timing-driven, density 0.7 | 4 | 82.2, 83.7 | 2,997, 2,104, 1,563 | stopped at 575, 2,077 |
| t1b7 | HeAP timing-driven, density 0.7 | 1 | 88.9, 82.0 | 2,700, 2,172, 1,556 | stopped at 731, 1,521 |
| w3ports | HeAP by wirelength, each MAC port in its own strip | 3 | 57.7, 69.9 | 3,959 | stopped at 183, 2,556 |
| t1ports | HeAP timing-driven, each MAC port in its own strip | 1 | 82.8, 87.8 | 4,580 | stopped at 141, 3,515 |
| t3ce6 | HeAP timing-driven, criticality exponent 6 | 3 | 78.3, 78.8 | | stopped after placement |
| t3tw3 | HeAP timing-driven, timing weight 3 | 3 | 67.2, 78.4 | | stopped after placement |

The estimates are nextpnr's own after placement. A static timing-driven placement of the
same netlist had given 104.4 and 100.2 MHz (`2026-12-22-placement-estimates.md`), so
HeAP's timing-driven mode places this card well below the static placer.

## Where the overuse sits

On w3b9 the overuse was spread over the device until about iteration 300. From then on
most of it stayed in the tiles of MAC ports 0 and 1 near the top centre (x 47 to 56, y 5
to 20), with lane 0's text front end beside them. Per net, at iteration 287 and again at
1,577:

    by unit: ports.g_port[0] 304, g_lane[0].lane 198, ports.g_port[1] 187, ports.g_port[2] 82, top 77
    nets: ports.g_port[0].mac.header_arp_..._CCU2C_S1_4_B1_..., ports.g_port[1].mac.header_next_...,
          ports.g_port[1].mac.header_load, ports.g_port[3].mac.check_step[1], ports.g_port[1].mac.check_sum[6]

The placement puts both MACs in the same tiles: port 1's logic between x 32 and 56 with
its pins at x 6 to 18, and port 0's between x 32 and 56 with its pins at x 54 to 65 (the
RXC pins of both are at x 63 and 65). The nets are those of the header multiplexer, in
which each of the eight output bits was an OR over 84 selected header bytes.

On the timing-driven placements the overuse sat in the centre instead (x 48 to 80, y 32
to 64), on the task manager's descriptor bus to the lanes (`cfg_head`), a core reset copy
(`rst_core_2[10]`, 51 overused wires) and lane 0's counter tap select (`kind_in`, 53).

## What the maps led to

- Lower density (HeAP `--placer-heap-beta 0.7`) routed worse on both seeds: about twice
  the overuse of w3b9 at every iteration. Spreading lengthened the nets more than it
  relieved the tiles.
- A strip per MAC port under the top banks, in the order of their pins (50 % of the logic
  cells and 62 % of the flip-flops of each strip), moved the congestion into the lanes,
  which the strips pushed down: 4,622 overused wires at iteration 50 against 2,259. The
  mode was not kept.
- The MAC's header is now built in a shift register loaded once per frame
  (`2026-12-23-mac-header.md`), which took the router's rip-ups of the MAC alone from
  11,901 to 4,251 out of context. It is in the netlist of the routes that follow.
- A higher criticality exponent and a lower timing weight in HeAP gave poorer estimates
  than the default, so neither was routed.
