# Core clock inside the lanes

The card does not finish routing, so this work was measured on placements. Each round
synthesized the card, placed it with nextpnr's timing-driven static placer on seed 4 with
the block RAMs bound (`QF_FLOORPLAN=rams`), and stopped before routing with
`flow/place_paths.py`, which lists the `clk_core` end points over 10 ns by unit with the
worst path of each. The start is the placement of commit 3ff636f's RTL on main with the
same settings. There every lane had failing end points: 11 to 35 in each predicate checker
(171 in all, up to 11.37 ns), a few in the input buffers and text front ends, and some on
cells named after the lane's boundary ports.

## Causes

Every lane's entry register of the boundary sat beside the input buffer and fed the
predicate checker's descriptor decode, truth table write and task state, the text front
end's restart and the lane's own columnar stub. Paths from it started with a long wire:

    launch g_lane[7].lane.in_open_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q  0.40
      4.14  wire  3.29  g_lane[7].lane.predicate_checker.tf_eot_LUT4_C_Z_LUT4_D_B_LUT4_C.B->F (109, 79)
     10.07  wire  2.17  g_lane[7].lane.predicate_checker.lane_release_..._LUT4_D.D->F (103, 75)

The cells named `g_lane[3].lane.in_valid_...` were the predicate checker's descriptor
registers, reached from the beat's data through the word decode.

Inside the predicate checker the row ranking ahead of the truth table address took eight
LUTs: the byte classes of the beat, the row state carried from the stage behind, the
ranking and the predicate select. Once the entry register was copied, this path led
every lane (12.61 ns in lane 4). The datagram close compared the write pointer with
`vis_last` (11 bits) inside the loop from `write_word` to `vis_word`, and the descriptor
words reached the truth table's address pins through the word decode and the address
multiplexer.

Several end points attributed to the lanes are not theirs. The worst "text front end"
points (`t_code_...`, 14.33 ns in lane 1), the `g_lane[5].lane.in_open_...` point and most
"input buffer" points are registers of `text_loader` (source lines 209 and 763), reached
from the lane's text open. The report names a cell after its net, and synthesis names
nets after whatever cell it meets first. These paths belong to the loader boundary and
are not changed here. The report also times a DP16KD by the clock of its port A, so a
`clk_tx` read address of the result FIFO (port B) is listed under `clk_core`.

## Changes

| Commit | Change |
|---|---|
| 775939d | `qf_lane`: copies of the entry register for the text front end and the predicate checker, each under its unit's reset. `pred_check`: byte classes sorted with the error lanes cleared as a beat is taken. `lane_fifo`: credit return fields loaded while the frame's last word waits, so `lf_ready` is off their enables |
| cb395e6 | `pred_check`: rows ranked for both values of the carried row state, which then only selects. `pred_tables`: descriptor words written to the truth table a cycle later from registers |
| 0d2c710 | `pred_check`: `write_word == vis_last` registered from the compares of each next pointer value |
| 4dd7b8d | `pred_check`: the read-side-lost state ends on `eot_taken` instead of the front end's output register |

Every unit still sees a descriptor word, an open and an abort in the same cycle, and no
latency, rate or buffer figure of the specification changes. The truth table's delayed
write cannot meet the load sequence, because word 7 arrives at least 48 cycles before the
open. A simulation check in `pred_tables` (f52e728) stops on a truth table word written
in the cycle of an open, and did so at 165 ns when an open was planted on word 4. The
last-word flag has a simulation check against the compare in every cycle, which stopped
the `pred_check` testbench at 20.56 us when the compare of the incremented pointer was
planted wrong. A lane whose read side is lost now reports its end one cycle later.

## Results

Failing `clk_core` end points of the lanes' own paths, worst figure and count, seed 4.
Loader paths and the port B point are counted apart.

| Unit | 3ff636f | 775939d | cb395e6 | 0d2c710 | 4dd7b8d |
|---|---|---|---|---|---|
| `pred_check`, all lanes | 11.37 ns, 171 | 12.61 ns, 101 | 10.63 ns, 15 | none | 10.30 ns, 7 |
| `text_fe` own paths | 10.16 ns, 2 | none | none | none | none |
| Entry register and input buffer | 10.78 ns, 6 | none | none | none | none |
| Columnar stub to `pred_check` ready | none | 10.87 ns, 3 | 10.19 ns, 2 | 11.28 ns, 1 | 10.07 ns, 2 |
| Units whose worst path ends in the loader | 14.33 ns, 22 | 13.25 ns, 21 | 14.08 ns, 21 | 12.35 ns, 19 | 12.41 ns, 19 |
| Result FIFO port B (`clk_tx`) | none | none | 10.05 ns, 2 | 10.47 ns, 4 | none |

nextpnr's own estimates on the same placements:

| Clock | 3ff636f | 775939d | cb395e6 | 0d2c710 | 4dd7b8d |
|---|---|---|---|---|---|
| `clk_core` | 75.51 MHz | 64.57 MHz | 62.86 MHz | 70.56 MHz | 75.80 MHz |
| `clk_tx` | 88.67 MHz | 91.69 MHz | 79.11 MHz | 93.84 MHz | 89.66 MHz |

The start and the final netlist were also placed on seed 1, with the same settings:

| Seed 1 | 3ff636f | 4dd7b8d |
|---|---|---|
| `pred_check`, all lanes | 12.53 ns, 162 | 10.11 ns, 3 |
| Entry register and input buffer | 10.25 ns, 12 | none |
| Columnar stub to `pred_check` ready | none | 10.13 ns, 1 |
| Units whose worst path ends in the loader | 14.52 ns, 21 | 13.21 ns, 19 |
| nextpnr `clk_core`, `clk_tx` | 75.19 MHz, 92.17 MHz | 74.50 MHz, 91.18 MHz |

They are limited by the flash and management paths and by `text_tables`, whose worst
paths in the report run from 15.5 to 18.2 ns and which this work did not touch, and they
move by several MHz between netlists that differ only inside the lanes.

Out of context at grade 8, seed 1 (`flow/ooc.py --jobs 1`), against 135 and 166 MHz:

| Unit | Before (3ff636f) | After |
|---|---|---|
| `pred_check` `clk_core` | 134.48 MHz, short | 150.90 MHz (4dd7b8d) |
| `pred_check` `clk_tx` | 165.48 MHz, short | 189.75 MHz (4dd7b8d) |
| `pred_check` logic cells, flip-flops | 1,907, 1,403 | 1,991, 1,427 |
| `lane_fifo` `clk` | 159.44 MHz | 158.58 MHz (775939d) |
| `text_fe` `clk` | 172.03 MHz | unchanged RTL |

The card's pack grows from 58,383 to 59,090 logic cells and from 46,866 to 47,658
flip-flops, mostly the two copies of the entry register (99 flip-flops a lane).

The 4dd7b8d placement leaves one `pred_check` path of the lanes' own, in lane 7: from
`out_ready` through `final_go` and the task state into the enable of `lane_status`, a
lane report register that leaves the lane and was placed 21 columns away, towards the
task manager (10.30 ns, 1.92 ns on its last wire). The columnar stub path runs from
`stub_pending` through the multiplexers in front of `pred_check` into `ready_q`.

## Checks

On 4dd7b8d: `make lint`, the `pred_check` unit testbench with its four-state run and
planted faults, the `text_fe`, `task_mgr` and `resets` unit testbenches, the smoke list,
and the top-level cases `malformed`, `r1_rate`, `r16_rate`, `r16_quotes`, `r14_keys`,
`align`, `r3_egress`, `r15_abort`, `link_loss`, `port_down`, `reset_core`, `tx_reset` and
`port_reset`, all passing. `r1_rate` still takes 1-, 2- and 3-byte rows at 1.000 word per
core cycle and mixed rows at 0.924, and `r16_rate` 1.000 in every lane. With the check of
f52e728, lint, the `pred_check` unit testbench, the smoke list and the cases `malformed`,
`r1_rate`, `r16_rate`, `r15_abort`, `tx_reset` and `port_down` were run again and passed.

Not checked: routing and routed timing of any of these netlists, seeds other than 4 and
1, hold, the full top-level list, coverage, the netlist smoke test and the four-state run
of the card. The placement figures are estimates with rough cell delays, and one
placement per netlist says little about a single end point near 10 ns.
