# First full-size place and route, speed grade 8

`make pnr` on commit 585ddbf (synthesis of the whole card, then nextpnr-ecp5 on seeds 1 to
4 side by side with `--placer static` and the default router). It decided that the card
fits the device but does not close at grade 8 as it stands.

## Utilization (pack, identical on every seed)

    Info:               DP16KD:     202/    208    97%
    Info:           TRELLIS_FF:   56291/  83640    67%
    Info:         TRELLIS_COMB:   74244/  83640    88%
    Info:         TRELLIS_RAMW:     464/  10455     4%
    Info:           TRELLIS_IO:      82/    365    22%

## Placement

Every seed placed in 12 to 15 minutes of annealing. The placer's timing estimate after
placement, in MHz (targets: `clk_core` 100, `clk_tx`, link SCLKs and RXCs 125, `clk_ref` 25):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core | 61.7 | 59.2 | 61.4 | 63.6 |
| clk_tx | 77.6 | 94.9 | 81.5 | 92.2 |
| link0_sclk | 91.1 | 78.7 | 114.3 | 108.9 |
| link1_sclk | 121.6 | 131.4 | 130.5 | 72.0 |
| eth_rxc worst | 96.1 | 93.2 | 92.8 | 77.5 |
| clk_ref | 86.7 | 81.9 | 98.4 | 75.4 |

Out of context every unit reached 145 MHz or more on `clk_core` (runs/2026-12-21-ooc.md), so
the whole device loses more than half of the units' speed, far more than the third that was
left for it.

![placement, seed 1](2026-12-21-full-grade8-seed1.png)

The picture shades each tile by the share of its sites in use (`flow/placement_png.py` on
nextpnr's placed render of seed 1). The white rows are the block RAM rows.

## Routing

Routing did not converge within the session. After about 50 minutes of the default router
(router1) the arcs still to route were, of 337,283:

| Seed | Arcs left | Router time |
|---|---|---|
| 1 | 317,340 | 49 min |
| 2 | 226,511 | 49 min |
| 3 | 325,653 | 48 min |
| 4 | 288,113 | 47 min |

    Info:     347000 |    87491     259477 |  422   578 |    226511|       7.23    2943.80|

The best seed removed about 20,000 arcs every 10 minutes, so it would need hours more. Two
further runs with `--router router2` on seeds 1 and 2, started after placement had shown the
congestion, still had 70,640 and 59,748 overused wires after their fifth and sixth
iterations, falling by a few per cent an iteration. All six runs were ended when the
session's work was recorded. Neither router reached a routed design, so no routed clock
figure, hold figure or bitstream exists for this release.

## Cause and next step

The card packs into 88.8 % of the logic cells and 97 % of the block RAMs. At that density
the placer spreads each lane and its block RAMs over much of the device, and the nets that
join every lane to one shared unit cross the whole die: the task manager's data and
configuration buses to the eight lanes, the shared slot-table loader's bus, the result
FIFOs to the one MAC stager, and management's counter reads. The placer's estimate gives no
path, and no routed report exists, so which of these limits `clk_core` is not yet known.

What follows from the run: the card has to come down to well below 80 % of the logic cells
before grade 8 can close, and every bus between a shared unit and the eight lanes needs
register stages at the lane boundary, placed with the lane. The columnar front end has to
share the text front end's slot comparators and block RAMs to fit at all. The next full run
should route one seed with router2 to completion, outside a session, to name the limiting
paths.

## Not checked

Hold, the routed crossing delays and the bitstream need a routed result, which this run did
not reach. Grade 7 was not run at full size.
