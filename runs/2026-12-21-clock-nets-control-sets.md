# Primary clock nets, control sets and a six-lane calibration, speed grade 8

The logs of the earlier routing runs showed two faults that had nothing to do with the
amount of logic, and both were fixed before the next full-size runs. A run with two lanes
removed then measured how far the card is from routing at all.

## Clocks without a primary clock net

Every earlier full-size run routed only eight of its ten clocks onto primary clock nets.
From the log of the wirelength-driven run on 3086249:

    Info:     promoting clock net clk_core to global network
    Info:     promoting clock net clk_tx to global network
    ...
    Info:     routing clock net $glbnet$clk_ref$TRELLIS_IO_IN using global 1
    Info:     routing clock net $glbnet$link0_sclk using global 7

`clk_core` and `clk_tx` have no such line. nextpnr-ecp5 routes the clocks it buffers itself
in reverse order of promotion and gives each the lowest free primary net, but a clock that
also reaches a pin other than a register clock (a DP16KD clock, the PLL input) may only take
one of the first eight. The eight smaller clocks took those, so the two largest clocks got
none. A small design with eight register-only clocks and one that also clocks a block RAM
behaves the same, and its routed netlist shows the skipped clock with no routing at all
while nextpnr finishes normally. A bitstream of such a run would have had no core clock.

Commit 4f86ee5 puts `clk_tx90` and the four RXC clocks, which reach only register clocks,
through a DCCA each. nextpnr places the design's own DCCAs after its own buffers, so the
five clocks that feed block RAMs take primary nets 0 to 4 and the others 5 to 9:

    Info:     routing clock net $glbnet$clk_tx using global 3
    Info:     routing clock net $glbnet$clk_core using global 4
    Info:     routing clock net clk_tx90 using global 9

`flow/pnr.py` now fails a run in which a promoted clock has no primary clock net
(`tests/flow/test_pnr_globals.py`); on the old log it names `clk_core` and `clk_tx`.

## Control sets

The netlist of 4f86ee5 had 2,519 control sets (clock, enable, set/reset), 996 synchronous
reset nets, 553 of them on a single flip-flop, and 1,505 enable nets. A slice shares its
enable and set/reset between its two flip-flops, and a logic tile offers two set/reset nets
to its four slices. The static placer's final strict legalisation did not finish on five of
six runs of 3086249 and 4f86ee5 (stopped after 14 to 54 minutes), timing-driven or not.

Commit fd53ff1 maps enables of fewer than four and synchronous resets of fewer than eight
flip-flops into the LUTs (`dfflegalize -mince 4 -minsrst 8` in `flow/synth.tcl`): 978
control sets, 113 reset nets and 874 enable nets, for 709 more LUT4. Legalisation then
finished on every run made since, timing-driven included. A second setting
(`-mince 8 -minsrst 16`, 799 control sets, 1,302 more LUT4) routed worse and was dropped.

Overused wires after each router2 iteration, static placer without timing-driven placement,
seed 2, on the RTL of 4f86ee5:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|
| 3086249, no limit | 118,172 | 75,867 | 56,474 | 48,642 | 46,886 | 47,746 | 50,422 | 54,939 | 60,977 | 66,965 |
| `-mince 4 -minsrst 8` | 112,731 | 70,584 | 49,777 | 40,373 | 36,840 | 35,182 | 35,930 | 37,910 | 40,695 | 43,876 |
| `-mince 8 -minsrst 16` | 116,429 | 73,363 | 53,735 | 45,515 | 42,735 | 42,926 | 44,968 | | | |

## Six lanes

To find how far the card is from routing, lanes 6 and 7 were removed in a copy of the
top level (45,003 LUT4, 47,089 flip-flops and 156 block RAMs, against 55,593, 56,564 and
202) and placed and routed with the settings of 3086249, before either fix. The copy also
carried a trial that put `rst_core` and `rst_tx` on DCCAs, which nextpnr left without a
primary net like `clk_core`, so these runs routed neither the two large clocks nor the two
resets. On the full card of 3086249 the same trial changed the overused wires of the first
three iterations by less than 3 % (117,657, 76,156 and 58,217 against 118,172, 75,867 and
56,474), so the two resets load the routing little and the trial was not kept:

| Iteration | 1 | 3 | 5 | 7 | 9 | 11 | 13 | 15 | 17 |
|---|---|---|---|---|---|---|---|---|---|
| Static, no timing-driven placement, seed 2 | 81,209 | 26,925 | 13,884 | 10,558 | 9,829 | 9,417 | 10,749 | 12,078 | 14,745 |
| Static, timing-driven, seed 1 | 82,718 | 32,449 | 17,658 | 13,804 | 12,634 | 12,724 | 13,467 | 16,206 | |

Even at about 64 % of the logic cells router2 turned at about 9,400 overused wires and
rose again, so the amount of logic is not the only cause. The lanes' own nets (the word and
table addresses broadcast from the front end to the eight slots, the block RAM ports of the
slot tables) are where the overuse sits (`2026-12-21-router2-grade8.md`).

## Not checked

The six-lane runs were stopped at iteration 17 and 16. No run of this record reached a
routed result, so there is no routed clock figure, hold check or bitstream from it.
