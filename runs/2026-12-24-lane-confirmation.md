# Lane release after the port has sent

A lane was released, and its task reported DONE, when its final datagram entered a port
staging buffer. A frame on the wire when the PHY's link went down, or one that the port
started in the few hundred nanoseconds before the card saw the down in the in-band
status, was lost at the PHY after the release. The top-level cases `done_staged`,
`done_wire` and `down_sweep` showed it on 1dfa067:

    FAIL done_wire   ERROR 336.640 us: task staged_end (0707) reported DONE at 176.508 us, 1 datagrams lost on port 1, the last one ending 8.458 us after the link went down at 176.704 us
    FAIL down_sweep  ERROR 1442.640 us: task sweep30 (531e) reported DONE at 316.284 us, 1 datagrams lost on port 1, the last one ending 0.724 us after the link went down at 312.662 us

## Change

Each lane now has a level in `clk_tx`, `lane_confirmed`, that is low from the stager's
pick of one of its datagrams until the datagram has left its port buffer and a guard of
33 `clk_tx` cycles has passed, restarted when the port goes down. `pred_check` takes it
through two flops and adds it to its drain condition. A down port drops every staged
buffer, since no released task can have one. The guard and its derivation are in the
specification's section on the lane release.

The later release moved the start of a lane's next task. In `r1_paced`, task 4104
started 9.2 us later than on 1dfa067, and the controller's rate cap, counted from its
first frame, then sent it at the full link rate until it had caught up:

    ERROR 422.640 us: link1 lane 3: the controller waited for credits in 52 word slots
    422.640 us: link1: task 4104 lane 3: 354.2 MB/s from credit returns over 24.6 us

The cap now saves no more than its one frame of burst while the controller is idle.

## Results

| Case | 1dfa067 | 10e731e | 668a6e9 |
|---|---|---|---|
| `done_staged` | fail, DONE with datagram 3 lost | pass, the down follows the DONE of five delivered datagrams | pass |
| `done_wire` | fail, DONE with datagram 3 lost | pass, ABORTED 3.3 us after the down, datagram 3 lost on the wire | pass |
| `down_sweep` | fail, DONE with its datagram lost | pass with `down_grace_ns` 200 | pass without it |
| `r1_paced` | pass | fail, 52 word slots waiting for credits | pass, lanes at 250 to 264 MB/s |

In `down_sweep` on 668a6e9 a down 390 ns or more before the lane's release loses the
frame, downs up to 140 ns before the release end ABORTED (18), and from 130 ns before it
the task ends DONE with its datagram delivered. The full list passes 64 of 74 cases on
10e731e, and the misses are `r1_paced` and the nine columnar cases. `make
signoff-crossings` first failed on eight unlisted crossings into
`g_lane[*].lane.predicate_checker.confirm_sync.meta` and passes on 338 crossings with
the new row. On 668a6e9 the smoke list passes 6 of 6, the rate list 3 of 3 (`rate_half`,
`rate_over`, `rate_skew`), every unit testbench passes, and the four-state run
(`make signoff-xprop`) passes with 49 probes clean.

## Not checked

Coverage, the netlist smoke test and place and route were not run. No top-level case places a core reset while a port holds a
staged datagram of an unreleased task, which `udp_mac_tb` covers. A link loss that only
the `RXC` monitor sees is outside the guard and is listed in the specification's known
issues.
