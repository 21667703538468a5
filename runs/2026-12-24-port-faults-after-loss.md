# Port faults after a link-loss abort and at a task's last frame

Two gaps let a port drop a datagram of a task that was then reported DONE or ERROR, or
that went on sending after the drop.

The task manager gave a lane at most one abort. A lane that a link loss had aborted with
code 16 therefore never took the port-down abort of its task's port. Where the lane was
still draining its closed datagrams, the port dropped the one it held and the lane sent
the later ones. Where the task had ended ERROR or DONE before the loss, the lane ignored
the code 16 as specified and was then released with its last datagram dropped. The new
sweeps showed both on 5dd3e79:

    loss_error: port 2 frame 1 (tag 7026 lane 6): datagram ... seq 1 ... after seq 0, which was lost on the wire
    loss_error: sweep: task 7020 ... port down 0 ns after the link loss ... ended ERROR 1, ABORTED 18 expected
    loss_drain: port 2 frame 9 (tag 7216 lane 6): datagram ... seq 3 ... after seq 1, which was lost on the wire

The release guard covered only the in-band detection of a link-down. A PHY that stopped
`RXC` at the end of a task's last frame was found 2 us later, after the lane had been
released:

    rxc_last: task rxc_last (7200) ended DONE code 0, ABORTED code 18 required
    udp_mac_tb: lane 4 confirmed 354.0 ns after the end of its frame, RXC of port 1 stopped 1083.4 ns before it and the port still up

## Change

`task_mgr` keeps a second flag per lane, `own_down`, so a lane takes one link-loss abort
and one port-down abort. `pred_check` flushes on the port-down abort while draining, as
before, and keeps code 16 where the lane took the link-loss abort. A lane that ended DONE
or ERROR before the loss ends ABORTED 18.

Each port counts `RXC` beats, edges of bit 2 of a free-running `RXC` counter brought into
`clk_tx` through two flops. The guard after a leave ends only when its counter has run out
and nine beats have been counted, or while the port is down. The first version counted
three beats of 16 cycles. It held the lane, but `release_reset` then missed its aim
(47 link resets, the aim stopped at -4 of -32 to 12), because the release moved over
128 ns, and `udp_mac_tb` found that the guard cleared in the cycle in which a down
reloaded its counter, so a lane read confirmed about 25 ns after its port went down. The
final version clears only in a cycle without a restart, and nine beats of 4 cycles keep
the earliest ninth beat 309 ns after the frame's end with a spread of 46 ns.

## Results

| Check | 5dd3e79 | 337df15 (three beats of 16 cycles) | 02a9208 |
|---|---|---|---|
| `loss_error` | fail, 22 of 30 swept tasks | not run | pass, 30 offsets from -3 to +11 us |
| `loss_drain` | fail, 23 errors over 13 tasks | not run | pass, 22 offsets |
| `rxc_last` | fail, DONE | pass | pass |
| `rxc_sweep` | fail, every stop from -1,560 to +248 ns DONE | pass, ABORTED up to +400 ns, DONE from 452 ns | pass, ABORTED up to +320 ns, DONE from 340 ns |
| `udp_mac_tb` `RXC` stops | fail, all 17 | fail, 15 (down in the clearing cycle) | pass |
| `task_mgr` unit, loss then down | fail, one abort pulse per lane | not run | pass |
| `pred_check` unit, drain aborts | fail, 4 of 24 releases | not run | pass |
| `release_reset` | pass | fail, aim stopped at -4 | pass |
| `down_sweep` | pass (-400 to 800 ns) | loss region below -400 ns, widened to -600 ns and 240 tasks | pass, loss to -410 ns, ABORTED to -140 ns, DONE from -130 ns |

The `pred_check` unit case of a drained ABORTED (16) task that then meets a port-down or a
TX reset expected code 18 and now expects 16. Out of context at grade 8 on 02a9208,
`udp_mac_top` meets `clk_tx` at 183.69 MHz against 166, `task_mgr` 157.04 MHz and
`pred_check` 155.01 MHz against 135.01. The crossing check lists one new row per port,
342 crossings. Pack: 60,602 LUT4s (72 %), 52,663 flip-flops and 202 of 208 block RAMs.

## Not checked

An `RXC` stop shorter than the 2 us of stop detection, and an `RXC` off frequency, still
give beats, so a task whose last frame the PHY lost then can end DONE (known issue). The
loss sweeps use the in-band link-down only, not a stopped `RXC`, a disable or a port reset
after a link loss, and `loss_drain` does not reach a release before the port-down. A
datagram that the stager could take into a port between a down of a few nanoseconds and
the lane's flush was ruled out by reasoning only: the flush reaches the result FIFO's read
side about 90 ns after the fault register, before the stager, whose pick precedes its
descriptor read by 15 `clk_tx` cycles, can have read a descriptor after the port is up
again. No place and route was run.
