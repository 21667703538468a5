# Last clk_tx and link SCLK paths over the period

The placement of the card's RTL of commit 050d8c6 (static placer with timing, seed 4,
block RAMs bound by `flow/floorplan.py` with `QF_FLOORPLAN=rams`) left four groups of
`clk_tx` and SCLK end points over 8 ns in the placement path report
(`flow/place_paths.py`). The RTL of 050d8c6 differs from the base of this work
(debecb0) only in the ARP gate of `udp_mac_top`.

The worst was the MAC's payload word in port 2. Its load strobe was the read address
step (`raddr_step`, named after `at_header_end` by the LUT mapping), a flop that the
placer put 8.74 ns of wire away from the word register at (40, 79). The word takes its
data from port 2's staging RAM, which the floorplan leaves to the placer because the top
row has no free site for it. Because the word shifted in zeros, synthesis put the load on the set/reset
pins of its top byte:

    10.06 ns to ports.g_port[2].mac.word_TRELLIS_FF_Q_31.LSR (40, 79), last wire 0.37
     launch ports.g_port[2].mac.at_header_end_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI.Q  0.40
       9.59  wire  8.74  ports.g_port[2].mac.word_TRELLIS_FF_Q_LSR_LUT4_Z.D->F (40, 79)

Port 0 had the same path at 9.07 ns with a 1.61 ns wire. In each lane the result
sender's descriptor word multiplexer followed the FIFO's distributed descriptor memory
read at `desc_rd` (8.73 ns in lane 3), and the read side's Gray decode of the visible
pointer ran through nine LUTs in one cycle (8.64 ns in lane 0):

    8.64 ns  g_lane[0].lane.predicate_checker, worst to ...results.read_count_next_LUT4_Z_11_D_TRELLIS_FF_Q.DI
     launch g_lane[0].lane.predicate_checker.results.sync_wr_ptrs.sync_TRELLIS_FF_Q.Q  0.40

On link 1 the loop from the frame buffer's overflow flag through `accept` and `commit`
in `link_rx` and back into the buffer's write pointer and flag crossed between x = 85
and x = 120 twice (9.57 ns over 28 end points):

    launch link1_rx.frame_buf.drop_request_LUT4_A_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI.Q  0.40
      3.70  wire  2.85  link1_rx.accept_LUT4_Z.D->F (85, 44)
      6.57  wire  2.42  link1_rx.commit_LUT4_Z.D->F (113, 44)

## Changes

| Commit | Change |
|---|---|
| 2bd2171, f246baa | The word register turns instead of shifting in zeros, so its load is a data input and no longer a set/reset. It loads on a phase of the send count (count modulo 4 equal to 3) passed through two registers without reset, `phase_ahead` and `word_load`, so the strobe reaches a far block RAM in two flop-to-flop hops. The count runs without a clear through the header and the payload, so the phase gives every load of the read address step there, and its other loads fall where the word is not sent. |
| f9dea62 | `link_rx` registers the acceptance without the overflow flag (`dec_accept`). The frame buffer publishes a commit only while its overflow flag is clear and turns it into a rewind otherwise, beside the flag. Commit, rewind and the flag's clear are the same functions of the registers as before. |
| c63b1d7 | The result FIFO reads its descriptor memory into a register at the next read pointer, loaded in every cycle. The Gray decode of the visible pointer is split over two registers. |
| a2d1c15 | The FIFO's head compare is taken on the Gray codes, and the descriptor pointer's increment and its Gray code are kept ready in registers, so a pop reaches the memory address through a compare of registers and two LUTs. |
| 310328c | The FIFO's read count increment is taken of its own register, or of the visible pointer during a flush, and only selected by the data pop, so no adder follows the pop. |

2bd2171 first gave the word a copy of the step strobe without reset. Its fan-in was the
step's own LUT by the state machine, so the long wire would only have moved in front of
the copy, and f246baa replaced it before any placement.

No figure of the specification changes. Frames, ARP replies and the payload are sent
in the same cycles. The acceptance of a link frame is decided in the same cycle. The
sender sees a new descriptor in the same cycle as before, because the register reads the
next read pointer. Two margins change:

- The descriptor register samples the memory in the `clk_tx` edge at which the write
  pointer leaves its synchronizer, one period after the pointer's first stage. Before,
  the first use was a cycle later. The 8 ns bound of the `fifo_memory` row of
  `flow/signoff/crossings.csv` covers exactly that period and is unchanged.
- The visible pointer reaches the read side a cycle later, one stage behind the flush
  request. The read side follows it only during a flush, and the core side closes a
  flush only when the returned read count equals the visible pointer, so the flush can
  take a cycle longer and ends in the same state.

## Results

One placement of the card was run on f246baa (`make synth`, then the placement of the
earlier records with `QF_FLOORPLAN=rams`, seed 4, static placer, stopped before
routing). Before is the placement of 050d8c6 with the same settings
(`2026-12-22-placement-estimates.md`). Clock figures are nextpnr's own estimates in MHz,
end point counts come from `flow/place_paths.py`.

| Figure | 050d8c6 | f246baa |
|---|---|---|
| `clk_tx` estimate | 100.2 | 135.48 |
| `clk_tx` end points over 8 ns | 65 | 83 |
| of them in the MACs | 22 (port 2: 19, up to 10.06 ns) | 1 (port 3, 8.16 ns) |
| in the result senders | 15 (up to 8.73 ns) | 1 (8.24 ns) |
| in the FIFO read side | 25 (up to 8.64 ns) | 78 (up to 9.00 ns) |
| in `clocks` and `tx_resets` | 3 (8.19 ns) | 3 (13.06 ns) |
| `link1_sclk` estimate, end points over 8 ns | 121.3, 28 (9.57 ns) | 174.00, 0 |
| `link0_sclk` estimate, end points over 8 ns | 153.4, 0 | 143.78, 2 (8.89 ns) |
| `clk_core` estimate, end points over 10 ns | 104.4, 31 | 105.36, 67 |
| lowest RXC estimate | 134.5 | 109.79 (`rxc[2]`) |

The MAC word paths are gone in both ports, and port 2 has no `clk_tx` end point over the
period with its staging RAM left to the placer. The link 1 loop through the overflow
flag is gone. The senders' descriptor word paths are gone, and so is the visible
pointer's decode.

The FIFO read side got worse, through a path that c63b1d7 added. The pop of the sender
now reaches the descriptor memory's read address, and from there the descriptor
register, through the head compare and the pointer increment:

    9.00 ns to g_lane[2].lane.predicate_checker.results.rd_desc_fields_TRELLIS_FF_Q_15.DI (15, 43), last wire 0.00
     launch g_lane[2].lane.predicate_checker.results.desc_rd_LUT4_A_D_TRELLIS_FF_Q.Q  0.40
       5.44  wire  1.18  g_result_port[2].sender.taken_TRELLIS_FF_DI_Q_LUT4_D.D->F (22, 44)
       8.90  wire  0.62  g_lane[2].lane.predicate_checker.results.desc_mem.0.5$DPRAM_COMB1.B->F (16, 42)

The same path ends at `desc_rd_gray` (8.32 ns in lane 0). a2d1c15 takes two LUTs out
of it. The other read-side end points run from the sender's `send` through the data pop
into `read_count_plus`, whose adder followed the read count select (8.62 ns in lane 4).
That path was over the period on 050d8c6 as well (8.39 ns in lane 2), and 310328c moves
the adder in front of the pop. Both commits were measured out of context only (below).

The rest moved with the placement and was not touched by this work: the three
`clocks` end points are the asynchronous assertion of the TX reset from the PLL lock
over a 6.39 ns wire, the `link0_sclk` ones run from the clock monitor's synchronizer
through the retrain into `ack`, and the `rxc[2]` ones are port 2's receiver and input
stage. The `clk_core` end points are in the task manager (36), management and its
counter taps, whose logic this work did not change either.

Out of context (`python3 flow/ooc.py --jobs 1 --out DIR UNIT`, speed grade 8, each clock
about a third above the card's), before on debecb0 and after on f246baa. `pred_check`
was run again on a2d1c15 and on 310328c:

| Unit, clock | debecb0 (MHz) | f246baa (MHz) | Cells, flip-flops before | after |
|---|---|---|---|---|
| `udp_mac_top`, `clk_tx` | 185.08 | 186.64 | 6,497, 7,529 | 6,510, 7,537 |
| `pred_check`, `clk_tx` | 189.75 | 194.29 (a2d1c15: 205.17, 310328c: 198.14) | 1,991, 1,427 | 1,997, 1,461 (a2d1c15: 2,018, 1,469, 310328c: 2,026, 1,469) |
| `pred_check`, `clk_core` | 150.90 | 156.69 (a2d1c15: 153.92, 310328c: 145.14) | | |
| `link_rx`, `sclk` | 201.69 | 211.73 | 2,326, 1,897 | 2,335, 1,898 |
| `link_rx`, `clk_core` | 149.70 | 149.01 | | |
| `result_send`, `clk_tx` | 281.85 | 281.85 | 259, 62 | 259, 62 |

Every unit meets its out-of-context clocks. `result_send` itself is unchanged, because
its path on the card starts in the FIFO. The RXC clocks of `udp_mac_top` stay above
235 MHz. The eight added flip-flops of `udp_mac_top` are the two strobe registers of each
port, and the 34 of `pred_check` the descriptor register (23) and the first decode stage
(11). a2d1c15 adds the eight increment registers. The `clk_core` logic of `pred_check`
did not change, so its spread from 145.14 to 156.69 MHz is that of the placements. On
310328c the worst `clk_tx` path out of context runs from the head compare through the
pop into `desc_rd_plus` (5.05 ns).

## Checks

On 310328c `make lint` passed, and so did all nine unit testbenches (`tb/unit/run.sh`),
`tb/top/run.sh smoke` (smoke, stall, tx_reset and the three self-tests) and 19 cases of
`tb/top/full.list`: crc_replay, r3_egress, reset_core, tx_reset, port_reset, link_loss,
port_down, flush_units, loss_full_port, r15_abort, registers (ARP), multi, short,
link_reset, link_pulse, link_noise, down_counters, leftover and r8_reopen. On f246baa
reset_early, link_slow, rxc_stop, late_frames, inflight and loss_units passed as well.
With the phase compare changed from 3 to 2, `udp_mac_tb` failed with 3,846 errors, so
the testbench sees a misplaced word load. `r3_egress` still sends 118.7 MB/s of payload
on each port, and `port_down` reports ABORTED 2.3 and 2.6 µs after the fault, as
before. `make signoff-crossings` passed on f246baa, a2d1c15 and 310328c with 320
crossings, the same count as a netlist of the base RTL. No row of the crossing table changed.

## Not checked

a2d1c15 and 310328c were not placed on the card, so their effect on the FIFO read
side's 78 end points is known only from the out-of-context runs, which do not contain
the sender or the wires between the two. Only seed 4 was placed, and nothing was routed. The full top-level list, `make
test`, coverage, the netlist smoke case and the four-state run were not run.
