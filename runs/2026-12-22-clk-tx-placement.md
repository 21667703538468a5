# clk_tx paths across the card in the egress block

On the placement of the card's RTL of commit 3ff636f (static placer with timing, seed 4,
block RAMs bound by `flow/floorplan.py` with `QF_FLOORPLAN=rams`), nextpnr estimated
`clk_tx` at 88.67 MHz against 125 MHz, and `flow/place_paths.py` found 794 `clk_tx` end
points over 8 ns, 454 of them in `ports`. The ports sit under the top banks by their pins,
the stager sits in the middle of the device because it takes the eight lanes' queues, and
each queue lies wherever the placer puts it between its lane and the stager. Every
decision that combined a port's or a queue's state with the stager's state was
combinational across that distance. The worst path ran from port 0's settled flag at the
top edge through the MAC's readiness and lane 7's queue read data into the stager:

    11.86 ns to ports.stager.eligible_TRELLIS_FF_Q_6.DI (74, 60), last wire 0.00
     launch ports.g_port[0].settled_TRELLIS_FF_DI.Q  0.40
       1.22  wire  0.37  ports.g_port[0].pause_cross.acknowledge_LUT4_D_Z_LUT4_Z.D->F (39, 3)
       6.32  wire  4.65  ports.g_port[0].mac.record_take_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_B.C->F (68, 33)
       8.82  wire  2.05  ports.g_lane[7].queue.0.8_DO_1_LUT4_B.D->F (68, 55)

Lane 0's read pointer enable after a cancel took 11.46 ns with wires of 5.39 and 3.60 ns,
and port 1's OR of the TX reset and the port reset drove about 100 resets of its MAC over
a 5.39 ns wire (11.37 ns). The result senders and the result FIFO read side in the
predicate checker had 330 more end points over 8 ns, through the flush handshake into the
sender's pops.

## Changes

| Commit | Change |
|---|---|
| 702c6df | The MAC's readiness leaves from a flop and is registered again where it enters the stager, which holds a port closed for the two cycles after its own close. The payload sum restarts on the first word instead of at the pick. The queues keep the datagram's port in a register and act on a cancel a cycle after its entry register. Each port takes two reset copies instead of one OR gate. |
| de1814b | Each queue takes its own reset copy, pops from a per-lane copy of the stager's read select (`lane_read`) and registers the word, pull and last flags it hands on. The stager registers the abandon. The MAC registers its block RAM write port and read address and decides the payload word load a cycle ahead. The sender's pops no longer wait for the descriptor valid. |
| 8f502db | A register of each queue's fill, of the sender's room and of the stager's drained pipeline and datagram end. The MAC's write registers load on the port's own enable, so synthesis no longer shares one set among the four ports. The port reset copies take the port request on their data input. |
| 2e97c38 | A second write register in each MAC, and the sender's room register selects between two compares of flops. |
| f34a9bd | The MAC's read address starts and steps on strobes decided a cycle ahead, and the sender sends without the descriptor valid. |
| f0c1a07 | The MAC loads its payload word on the read address step, which falls in the same cycles, in place of a strobe of its own. |

The stager's per-datagram overhead stays at ten cycles beyond the datagram's words, and
the credit round trip of the result ports stays at 6 + 2*S* cycles. The cancel and the
abandon act a cycle later. The specification gives these in sections Egress, Result
ports and Reset of each clock domain.

## Runs

Each round was one `make synth` and one placement of the card, the reference placement
included, with:

    QF_FLOORPLAN=rams QF_PATHS_OUT=$PWD/paths.txt QF_PATHS_STOP=1 QF_PATHS_WORST=60 \
      nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/qf_card_top.pnr.json \
      --lpf constraints/qf_card.lpf --seed 4 --placer static --timing-allow-fail \
      --pre-place flow/floorplan.py --pre-route flow/place_paths.py --log nextpnr.log -q

The placement moves with every netlist change, so the table counts end points by unit.
"Result senders" are the `g_result_port` units, "FIFO read side" the `clk_tx` end points
of `g_lane[*].lane.predicate_checker`. The `clk_core` estimate is given only to show the
spread between placements, because this work did not change `clk_core` logic.

| Figure | 3ff636f | 702c6df | de1814b | 8f502db | 2e97c38 | f34a9bd | f0c1a07 |
|---|---|---|---|---|---|---|---|
| nextpnr `clk_tx` estimate (MHz) | 88.67 | 87.83 | 103.22 | 102.49 | 116.88 | 94.93 | 127.00 |
| `clk_tx` end points over 8 ns | 794 | 485 | 224 | 114 | 48 | 53 | 22 |
| of them in `ports` | 454 | 182 | 91 | 76 | 21 | 17 | 1 |
| in the result senders | 109 | 67 | 27 | 17 | 20 | 17 | 12 |
| in the FIFO read side | 221 | 236 | 106 | 21 | 2 | 19 | 6 |
| worst in `ports` (ns) | 11.86 | 11.68 | 9.81 | 9.86 | 9.37 | 10.62 | 8.07 |
| worst of `clk_tx` (ns) | 11.86 | 12.63 | 10.34 | 9.97 | 9.37 | 10.62 | 8.77 |
| nextpnr `clk_core` estimate (MHz) | 75.51 | 65.38 | 76.19 | 74.78 | 75.48 | 75.51 | 76.99 |

The worst `ports` end points were the stager's `eligible` on 3ff636f, the stager's
`lane_taken` on 702c6df, the MACs' block RAM write data on de1814b and 8f502db, the MAC's
read address enable on 2e97c38, the MAC's payload word load on f34a9bd and a local
compare of the MAC's send count on f0c1a07. The worst `clk_tx` path elsewhere is the
result FIFO read side on 702c6df, de1814b and f0c1a07 and a result sender on 8f502db.

On 702c6df the readiness, sum and reset paths were gone, and the new worst ran from lane
0's cancel register over a 5.08 ns wire into the stager's state at (70, 61) and on into
`lane_taken` at (38, 56). On de1814b and 8f502db the remaining `ports` end points were
almost all the MACs' block RAM writes, single wires from the stager's data register to a
block RAM that the placer had put far away, for port 1 at (5, 87):

    9.86 ns to ports.g_port[1].mac.write_data_TRELLIS_FF_Q_30.M (5, 87), last wire 9.36
     launch ports.stager.ram_wdata_TRELLIS_FF_Q_13.Q  0.40

On 2e97c38 the worst `ports` path is the MAC's read address enable, from the port's
settled flag at the top edge through the send state machine to the address register
beside the block RAM:

    9.37 ns to ports.g_port[3].mac.ram_raddr_TRELLIS_FF_Q_5.CE
     launch ports.g_port[3].settled_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q  0.40
       3.73  wire  0.00  ports.g_port[3].mac.at_header_end_LUT4_A.D->F (86, 4)
       8.21  wire  4.03  ports.g_port[3].mac.at_header_end_LUT4_A_Z_LUT4_D.D->F (106, 33)

f34a9bd moved those strobes a cycle ahead, and its placement put the separate word load
flop of de1814b beside the sender instead of beside the word register, which sat by port
1's block RAM at (98, 90). That one path brought the estimate down to 94.93 MHz:

    10.62 ns to ports.g_port[1].mac.word_TRELLIS_FF_Q_6.LSR (98, 90), last wire 0.37
     launch ports.g_port[1].mac.word_load_TRELLIS_FF_Q.Q  0.40
      10.15  wire  9.30  ports.g_port[1].mac.word_TRELLIS_FF_Q_LSR_LUT4_Z.D->F (98, 90)

The payload word is loaded in exactly the cycles in which the read address steps, so
f0c1a07 drives both from the address step strobe. On its placement nextpnr's estimate
passes 125 MHz. The report, a few percent more pessimistic, keeps 22 end points over
8 ns: the result FIFO read side in the lanes (8.77 ns), the result senders' descriptor
word multiplexer behind the FIFO's descriptor memory (8.49 ns), three of the card's TX
reset synchronizer in `clocks` (8.34 ns) and one MAC compare (8.07 ns):

    8.49 ns to g_result_port[7].sender.out_word_TRELLIS_FF_Q_21.DI
     launch g_lane[7].lane.predicate_checker.results.desc_rd_TRELLIS_FF_Q_3.Q  0.40
       5.67  wire  1.86  g_lane[7].lane.predicate_checker.results.desc_mem.0.4_DO_3_LUT4_B_Z_LUT4_Z.D->F (104, 79)
       8.39  wire  0.62  g_result_port[7].sender.word_LUT4_Z_13.D->F (101, 81)

Out of context (`python3 flow/ooc.py --jobs 1 --out DIR udp_mac_top result_send`, seed 1,
`clk_tx` at 166 MHz), each on the tree of its commit:

| Unit | e7f072c (RTL of 3ff636f) | de1814b | f0c1a07 |
|---|---|---|---|
| `udp_mac_top` `clk_tx` | 186.01 MHz | 193.99 MHz | 191.06 MHz |
| `udp_mac_top` cells, flip-flops | 6,270, 6,832 | 6,543, 7,189 | 6,492, 7,525 |
| `result_send` `clk_tx` | 198.61 MHz | 185.98 MHz | 281.85 MHz |
| `result_send` cells, flip-flops | 286, 66 | 278, 66 | 259, 62 |

Every run meets 166 MHz. The RXC and `clk_core` clocks of `udp_mac_top` stay above
231 MHz. The MAC's 693 added flip-flops are mostly the per-lane queue registers and the
block RAM write and read registers of the four ports.

## Checks

Lint, the `eth` and `resets` unit testbenches and the top-level cases `smoke`,
`registers` (ARP), `r3_egress`, `r8_reopen`, `tx_reset`, `port_reset`, `port_down`,
`rxc_stop`, `flush_units`, `loss_full_port` (PAUSE) and `r15_abort` passed on every
commit above. On f34a9bd `stall`, `short`, `multi`, `malformed`, `reset_core`,
`reset_early`, `link_reset`, `link_loss`, `down_counters`, `open_down`, `late_frames`,
`inflight`, `loss_units` and `leftover` passed as well. The figures did not move:
`r3_egress` 118.7 MB/s per port, the ABORTED report 2.3 and 2.6 µs after a port down or
a port reset and 5.3 and 5.7 µs after a stopped RXC, the same as on 3ff636f. The full-load frame interval of the `udp_mac_top`
testbench stays at 12,336.0 ns.

Two kinds of check were added, and each was seen to fail on a bad copy of the RTL. `udp_mac`
stops the simulation when a word is staged into a buffer that waits to be sent or a
buffer is closed over a waiting record, and the `udp_mac_top` testbench stopped with
the first message when the stager's two-cycle hold after its close was cut to one cycle.
Each lane queue stops the simulation when its fill register disagrees with its pointers,
and the same testbench stopped on a fill update that ignored a queue of two or more.

`make signoff-crossings` passes on 702c6df (323 crossings) and `flow/signoff/crossings.py`
on 2e97c38 (320) and f0c1a07 (322), against 324 on 3ff636f. Every synchronizer is the
same. The counts differ because the check groups the quasi-static descriptor fields into
the result senders and the port reset requests by cell names, which synthesis changes.
The port reset crossings now start at the ports' reset copies.

## Not checked

No run was routed, so every figure above is a placement estimate on seed 4 only, and
f34a9bd shows how far one placement can move a path. The full top-level list, `make
test`, coverage, the netlist smoke test and the four-state run were not run. The MAC
paths of de1814b to f34a9bd came from block RAMs that the floorplan leaves to the
placer: with 188 sites bound for the lanes, the eight MAC block RAMs take free sites
anywhere, up to the far corner from the stager and the pins. The RTL now carries a
register stage for each of their connections, and binding them to the top row would
take away the cause. The result FIFO read side in the predicate checker was not
changed. The `rxc[2]` estimate of f34a9bd (123.21 MHz) came from a quasi-static card IP
register of `eth_rx` placed 6.39 ns from its receiver, a path that this work did not
change and that passed on the other placements.
