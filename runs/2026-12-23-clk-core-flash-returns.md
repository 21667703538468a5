# clk_core in the flash controller and the return path

The placement of commit 050d8c6 with the staging RAMs bound (`2026-12-22-placement-estimates.md`)
left three `clk_core` groups over 10 ns on logic depth: `management` (6 end points, 11.00 ns),
`top` (2, 10.25 ns) and `tasks` (23, 10.56 ns). The `management` and `top` paths both ran
from the flash controller's registered command code through the command check and the
accept term into the gap counter and the sequencer registers, nine LUTs:

    launch management.flash.page_data_TRELLIS_FF_Q_27.Q  0.40
      4.97  wire  0.00  flash_csn_LUT4_A_D_LUT4_B_C_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_LUT4_Z_D_LUT4_Z_1_B_LUT4_D_Z_LUT4_Z_1.D->F (70, 28)
      6.82  wire  0.00  management.flash.cmd_write_TRELLIS_FF_DI_Q_LUT4_Z.D->F (71, 28)
     10.90  wire  0.50  management.flash.gap_count_TRELLIS_FF_Q_3_DI_LUT4_Z.D->F (67, 18)

The launch flop is `command_code`, which Yosys merged with `page_data` because both load
the same port data. In `tasks`, the distributor's drop decision ran on through the epoch
check and the held charge of `task_ret` (eight LUTs), and the unit counters of both return
paths ran from the scanner's found lane and the held lane through the take-eight and
addend decode into the carry chain of `pending_next`.

## Changes

| Commit | Change |
|---|---|
| 475a2f9, 74f9893 | The flash command check is registered with the command, from the port's code and the address of the cycle before. The gap counter is cleared while the sequencer is idle instead of by the accepted command |
| 5ae412a | A simulation check in `mgmt_flash` stops if `FLASH_ADDR` changes in the cycle in which a command is taken, and the `mgmt` bench has a run (`+addr_glitch`) that must stop on it |
| 5995112, b5062b9, 71e4be4 | `task_ret` registers a dropped frame's request, epoch match, lane (one-hot) and units on entry, so `drop_valid` ends at one flop. The registered charge is added in the next cycle, as the held charge was, and goes to the held register only when its lane has a lane credit in that cycle. The held lane and the scanner's found lane are kept one-hot, so no counter decodes a lane number |

The registered check is exact because `FLASH_ADDR` loads two cycles after the port presents
the write, and the next register write is a whole SPI transaction later. No cycle moved at
the pins or in the credit returns: the distributor takes no header in the cycle after a
drop either way, and a charge reaches its counter in the same cycle as before. Nothing in
the specification's latency figures changes.

## Results

Timing-driven static placement, seed 4, `QF_FLOORPLAN=rams`, the command of the method with
`flow/place_paths.py`. End points over the period and the worst of each group:

| Placement | `management` | `top` | `tasks` | `clk_core` over 10 ns | nextpnr `clk_core` |
|---|---|---|---|---|---|
| 050d8c6 | 6, 11.00 ns | 2, 10.25 ns | 23, 10.56 ns | 31 | 104.4 MHz |
| 71e4be4 | 3, 10.13 ns | 0 | 2, 10.13 ns | 18 | 103.1 MHz |

On 71e4be4 neither the flash controller nor the return paths have an end point among the
60 worst of `clk_core`, which reach down to 9.52 ns. The three `management` end points are
the counter store's `aborted` count, one LUT and a carry chain behind lane 1's release
with 6.08 ns on one wire across the card, which was at 10.00 ns on 050d8c6. The two
`tasks` end points are the descriptor word check, nine LUTs from `head_data` of link 1 into
the descriptor flag:

    launch tasks.head_data[1]_TRELLIS_FF_Q_40.Q  0.40
      3.97  wire  2.05  tasks.len_zero[0]_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_B_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.D->F (62, 44)
     10.03  wire  0.00  tasks.len_zero[0]_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D.D->F (68, 40)

The worst `clk_core` path is now in `text_tables` (13 end points, 10.81 ns), which this
work did not touch. The same placement gives `clk_tx` 87.2 MHz against 100.2 MHz on
050d8c6, all of it in port 2's MAC (18 end points, 11.55 ns, 10.23 ns on one wire), and
`link0_sclk` 159.6, `link1_sclk` 135.5 and the lowest RXC 179.4 MHz. No RTL of those
clocks changed, so these figures show the placement moving.

Yosys maps the whole card with one ABC delay target, the deepest cone of the card, and
recovers area on every shallower cone up to that depth. LUT4 cells were counted on the
longest chain into each flip-flop of `build/synth/qf_card_top.pnr.json` (carry cells
counted once, a short script kept outside the repository). In the return paths the end
points of eight or more LUTs went from 111 to 45 and those of nine or more from 48 to 1,
but the flash sequencer's deepest cone went from 9 to 10 LUTs, although the same RTL
maps to 6 when `mgmt_flash` is synthesized alone with the card's script. LUT levels in
the card are therefore not set by the RTL alone, and the placement report is the figure
that counts.

## Out of context

`python3 flow/ooc.py --out build/ooc mgmt` and `task_mgr`, grade 8, seed 1, against 135 MHz:

| Unit | Before | After 71e4be4 | Cells before | Cells after |
|---|---|---|---|---|
| `mgmt` | 180.05 MHz (deacad3) | 176.03 MHz | 1,913 | 1,897 |
| `task_mgr` | 145.71 MHz (555a61b) | 151.13 MHz | 3,052 | 3,054 |
| `task_mgr`, 844f4ab | | 157.21 MHz | | 3,079 |

Cells are TRELLIS_COMB. Flip-flops went from 2,875 to 2,876 in `mgmt` and from 2,330 to
2,368 in `task_mgr` (2,382 on 844f4ab). The "before" figures were run again on debecb0
and came out the same.

## Checks

On 71e4be4: `make lint` passed. The `mgmt` bench passed all 14 runs, including
`+addr_glitch`, which stopped on `FLASH_ADDR changed in the cycle of a command`. The
`task_mgr` bench passed, with its overrun run stopped by the lane buffer check.
`tb/top/run.sh smoke` passed 6 of 6, and the full-list cases `crc_replay`, `late_frames`,
`late_counters`, `inflight`, `table_events`, `loss_units`, `flush_units`, `leftover`,
`loss_done`, `reopen_loss`, `r15_abort`, `reset_core`, `registers` and `link_loss` passed
14 of 14. No top-level case writes the flash, so the flash controller was run only in the
`mgmt` bench.

The new `task_ret` was also run against the `task_ret` of debecb0 in a throwaway
Verilator bench (not committed) with random lane credits, drops, epoch changes, views and
ready for 2,000,000 cycles: 425,603 drops, no difference in any return message. A copy
with the held units taken from the wrong register failed it. This is a random comparison,
not a proof.

## Descriptor word check, after the placement

Commit 844f4ab splits the descriptor word check over two cycles. The flags of a word that
depend on the word alone are registered with the class of its index (word 0 or a column
word) and its byte count when the word is taken, and they are combined with the format and
folded into the descriptor flag when the next word is taken. The open decision adds the
last word still in those registers, so an OPEN is decided in the same cycle as before. The
combined check was proved equal to the previous one for every word, index and format with
a Yosys miter and SAT (`miter -equiv`, `sat -verify -prove-asserts`, scripts not
committed), and the same proof failed on a copy with the numeric-kind test inverted. The
fold across words rests on the argument above and on the bench. The `task_mgr` bench passed on
seeds 1 and 2 with its three invalid descriptors refused with cause 17.

This change has not been placed, because the method allows one placement of the card and
it went to 71e4be4. Its effect on the two remaining `tasks` end points is not measured. The
LUT count of the card netlist does not settle it either: the task manager's end points of
seven or more LUTs went from 166 to 210 between the netlists of 71e4be4 and 844f4ab, with
no RTL change outside the descriptor check, so the mapper effect described above may
account for it as much as the change does.

On 844f4ab: `make lint` passed, `tb/unit/run.sh` passed all nine units, the `task_mgr`
bench also passed on seed 2, `tb/top/run.sh smoke` passed 6 of 6, and `crc_replay`, `malformed`, `r8_reopen`,
`reopen_loss`, `reset_open`, `late_frames`, `table_events` and `flush_units` passed 8 of 8.

## Not done

No second placement, no route and no other seed. The distributor's reservation and owner
table cone still runs through seven or more LUTs and was not changed.
