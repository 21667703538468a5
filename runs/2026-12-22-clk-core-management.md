# clk_core in the management block and the task manager

The placement of the card on commit 3ff636f (timing-driven static placer, seed 4,
block RAMs bound by `flow/floorplan.py`) left three units with `clk_core` end points
over 10 ns in the placement path report (`flow/place_paths.py`): `management` with 108
end points up to 14.08 ns, `top` with 41 up to 14.47 ns and `tasks` with 84 up to
11.35 ns. nextpnr's own estimate on that placement was 75.51 MHz for `clk_core`.

The `top` end points were the flash controller's registers, which the LUT mapping had
renamed after the `flash_csn` net. Their worst path and that of `management` began at
the SPI port's read address and crossed the card twice through the page buffer's port
decode:

    launch management.spi.rd_addr_TRELLIS_FF_Q.Q  0.40
      7.61  wire  3.60  management.spi.rd_req_LUT4_C_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_D.C->F (23, 42)
     13.02  wire  4.96  flash_csn_LUT4_A_D_LUT4_C_Z_LUT4_B_Z_LUT4_Z_1_D_LUT4_Z_1_C_LUT4_D_Z_LUT4_Z_D_LUT4_Z.D->F (57, 12)

The same decode drove the page buffer's address at (10, 70) with a last wire of
4.09 ns. The management block is spread over the card, because its counter taps and
register copies sit beside the units they read, so every decode that feeds more than
one corner of it becomes a cross-card path. The worst `tasks` path ran from the port
down synchronizer through the abort decision into the owner table, with 2.98 and
2.67 ns of wire before the first LUT of the task manager.

## Changes

| Round | Commit | Change |
|---|---|---|
| 1 | d5a439b | The flash controller registers the page buffer request of the register side and the command on entry, and its own page request, index and write are registers set with its state. The register read OR is registered, so a register word is taken with the page word. The task manager registers `link_lost` and `port_down` on entry |
| 2 | b71adc9 | Register writes leave the SPI port as one registered strobe per register and registered data. The status inputs of management (link state, epochs, acknowledge, port status) are registered on entry, and the alert hold after a core reset is a cycle longer to match. The task manager registers the link epochs on entry and takes every epoch check from that copy. The flash poll timeout compare is registered |
| 3 | 8076fd9 | The task manager registers each lane's owner link-lost and port-down instead of the two inputs. The return message scanner loads into a spare behind the output register, so the link's ready no longer reaches the unit counters. The page buffer read has no enable |
| 4 | 4ee55cb, 87cec50 | The counter store registers the read request on entry. The distributor registers the header type with the epoch and length checks |
| 5 | deacad3 | The flash page index follows the byte index in every state but a store, so the sequencer's state decode no longer drives its enable |
| 6 | 555a61b | The distributor registers link 0's claim of link 1's lane with the header checks, so link 0's owner check no longer feeds link 1's reservation. When both heads name one lane, that lane's owner check is the same for both, so the outcome does not change |

Every change adds a register stage inside management or the task manager, or takes a
decode off a register's enable. None is a multicycle or false path.

## Results

End points over 10 ns of `clk_core` and the worst of each unit, from the placement path
report, with nextpnr's own `clk_core` estimate of the same placement. Every run used
the command of the method with `--seed 4 --placer static` and `QF_FLOORPLAN=rams`.

| Placement | `management` | `top` | `tasks` | nextpnr `clk_core` |
|---|---|---|---|---|
| 3ff636f, reference | 108, 14.08 ns | 41, 14.47 ns | 84, 11.35 ns | 75.51 MHz |
| Round 1, d5a439b | 74, 12.61 ns | 2, 10.83 ns | 22, 13.15 ns | 73.12 MHz |
| Round 2, b71adc9 | 6, 10.36 ns | 2, 10.00 ns | 58, 11.09 ns | 68.49 MHz |
| Round 3, 8076fd9 | 32, 11.02 ns | 0 | 99, 12.61 ns | 73.15 MHz |
| Round 4, 87cec50 | 8, 11.39 ns | 0 | 96, 11.80 ns | 76.26 MHz |
| Round 5, deacad3 | 2, 10.42 ns | 0 | 36, 11.09 ns | 76.99 MHz |
| Round 6, 555a61b | 9, 10.22 ns | 0 | 44, 11.49 ns | 71.53 MHz |

The card's figure is set by `text_tables` and the lanes (15.52 to 17.14 ns in these
runs), which this work did not touch, so nextpnr's estimate moves with the placement
of those units and says little about the two units here.

Round 1 removed the cross-card decode into the flash controller, and the `top` end
points with it. What remained in `management` were the settings registers, loaded
through a 16-bit address decode that the placer had spread from the SPI port at
(40, 23) to the reset request at (67, 17), and the alert edge detect behind the link
receiver's epoch decoder. Round 2 removed both (74 to 6 end points). In round 3 the
counter store's write data (adder at (39, 41), block RAM at (10, 82)) and the page
index enable appeared at up to 11.02 ns, and in round 4 the page index alone
(11.39 ns), which round 5 removed. The two end points left run from the page buffer's
output register to the flash sequencer's byte multiplexer, with 4.90 and 2.73 ns of
wire, because the placer put the page buffer far from the flash pins.

In `tasks`, round 1 moved the worst path from the port-down input to the link epoch,
which reaches the task manager through the link receiver's Gray decoder (six LUTs
deep, 8.74 ns at its last LUT). Round 2 took the epoch and round 3 the lane faults off
the cross-card wires. What is left is the distributor's own decision. In round 5 its
worst path runs through seven LUTs into the lane beat registers, and in round 4 from
`hdr_hot` through the claim of link 0 and the reservation into the owner table:

    launch tasks.hdr_hot[0]_TRELLIS_FF_Q_1.Q  0.40
      5.10  wire  0.62  tasks.claim0_LUT4_Z.D->F (61, 51)
      7.80  wire  1.05  tasks.reserve_LUT4_Z.D->F (64, 45)
     11.70  wire  0.00  tasks.own_link_TRELLIS_FF_Q_4_DI_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_D.D->F (61, 51)

Round 6 took one LUT level off that path. Its placement put the worst `tasks` path in
the descriptor word check instead (from `head_data[1]` through six LUTs and 2.42 ns of
wire into the descriptor flag, 11.49 ns) and 29 end points in the return scanners'
unit counters, which run from a counter through the take-eight decision and the
adder into the counter's upper bits. In `management` the counter store's write data
came back (9 end points, 10.22 ns). The number of `tasks` end points moves between 22
and 99 from one placement to the next with nearly the same logic, so the `tasks`
column shows the placement as much as the change.

## Out of context

`python3 flow/ooc.py --out DIR mgmt` and `task_mgr`, grade 8, seed 1, against 135 MHz.
Both meet in each run. The figures before are those of the specification's budget
table.

| Unit | Before | After | Cells before | Cells after |
|---|---|---|---|---|
| `mgmt` | 174.9 MHz (454a69b) | 174.83 MHz (4ee55cb), 180.05 MHz (deacad3) | 1,794 | 1,923, 1,913 |
| `task_mgr` | 147.0 MHz (1e67dad) | 147.84 MHz (4ee55cb), 141.90 MHz (87cec50), 145.71 MHz (555a61b) | 2,907 | 3,069, 3,036, 3,052 |

Cells are TRELLIS_COMB. The specification's budget table now gives the figures of
555a61b and deacad3.

## Latency

A register read still sets `rd_valid` four cycles after `rd_req`, and the MISO launch
did not move, so the BMC SPI budget (interface document, section Timing budgets, R6) is
unchanged. A write takes effect one cycle later than before, so the reset timing table
of the interface document counts from the registered strobe, and `tb_resets` takes *W*
from it. A counter value is taken a cycle later. An abort is decided a cycle after
the fault arrives, which raises the abort time of a link frequency fault from 46.2 to
46.3 µs, and the task manager sees a new link epoch a cycle later, which no bound
counts. The specification and the interface document give these figures.

## Checks

On ab2a210 (deacad3 with the simulation check): `make lint` passed, the `mgmt` unit
testbench passed all 13 of its runs, the `task_mgr` bench passed with its overrun run
stopped by the lane buffer check, and `tb_resets` passed its 47 checks and its three
planted faults. `tb/top/run.sh smoke` passed 6 of 6, and
`tb/top/run.sh full` with the cases `registers`, `reset_core`, `reset_early`,
`link_reset`, `link_pulse`, `port_reset`, `link_loss`, `loss_counters`, `port_down`,
`down_counters`, `reopen_loss`, `reset_open`, `reset_wire`, `late_frames`,
`late_counters`, `inflight`, `table_events`, `loss_units`, `flush_units`, `leftover`,
`loss_done` and `r15_abort` passed 22 of 22 (`TB_PARALLEL=2`). The `task_mgr` bench
also passed on seed 2 on 87cec50. On 555a61b, `make lint`, the `task_mgr` bench on
seeds 1 and 2 (its case of both links opening lane 7 in one cycle among them), the
`mgmt` bench (13 of 13), `tb/top/run.sh smoke` (6 of 6) and 14 of the cases above
(`reset_core`, `reset_open`, `reset_wire`, `r15_abort`, `table_events`, `late_frames`,
`port_down`, `link_loss`, `loss_units`, `flush_units`, `reopen_loss`, `inflight`,
`leftover`, `loss_done`) passed, with `TB_PARALLEL=1` beside the synthesis. No
top-level case writes the flash, so the page buffer and the flash sequencer were run
only in the `mgmt` bench.

The lane fault flags rely on a lane's owner link and port holding still in the cycle
before it is open. A check in `task_mgr`, outside synthesis, stops the simulation
otherwise, and it fired (`lane 1 open in the cycle after its owner or port changed`)
in a copy of the RTL that flips the port at the open.

With `tb_resets` taking *W* from the SPI port's `wr_en` as before, it fails on the
registered writes (`core reset from cycle 906, write in 903`), which shows the new
cycle. The `mgmt` bench's event-in-the-cycle-of-its-clear check now places the event
with the registered strobe.

## Not checked

The placements were not routed, so no routed `clk_core` figure exists for these
commits. Each round is one placement on seed 4, and the `tasks` figures move by
several tens of end points between placements of nearly the same logic. The per-unit
lists behind the figures came from a copy of `flow/place_paths.py` that writes every
end point of the three units, which is not committed. The `mgmt` and `task_mgr`
out-of-context figures before this work were not run again. The counter store's
write data still runs from the update adder to its block RAM in one cycle (11.02 ns in
round 3), and the link receivers' Gray decoders of the epoch and acknowledge (six LUTs
deep for the epoch in these placements) now feed only entry registers, but were not
changed, because `link_rx` is outside this work.
