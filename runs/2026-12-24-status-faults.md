# Lane status, ALERT bit 12, error count and RXC restart

Four faults were found in simulation of the whole card and repaired on top of ef5f0e9.
Each repair has a unit check that failed on the old RTL. No top-level case was added.

`qf_card_top` tied the lane status inputs and `task_error` of `mgmt` to 0, so every
`LANE_STATUS` word read 0 and `ALERT` bit 12 was never set. `task_mgr` now drives them
from registered copies of its lane table, and `task_error` pulses for one cycle when a
lane reports its end with ERROR. `mgmt` registers `task_error` on entry. In synthesis of
`task_mgr` alone the outputs cost 36 LUT4 and 176 flip-flops, and in `mgmt_card` the
inputs 69 LUT4 and 169 flip-flops.

`pred_check` counted a task at 0x020A only when it was aborted in `ST_RUN`. A port-down
abort or a lost read side after the final datagram was closed took the lane from
`ST_DRAIN` to `ST_FLUSH` and reported ABORTED without a count. The drain abort now counts
a task that had ended DONE, and a task that ended with ERROR or was aborted with code 16
before it drained is not counted again.

`link_monitor` drove `clock_bad` from `window_bad | stopped`. A stop that ended inside a
window cleared `clock_bad` until that window ended, and the window's verdict then failed
on `stopped_in_window`. `clock_bad` now also holds while `stopped_in_window` is set. A
link window in which the restart sequence ran keeps its last verdict as before, so a
stopped link clock reads good at the end of the window in which it restarted. The abort
is unchanged, and the link retrains later by up to one window.

The top-level run below used a list line outside the repository, `rxc_stop` with RXC of
port 1 stopped at 180 µs for 10 µs, which falls inside one RXC window, and the counters
read at the end:

    old: 182.130 us: port down flags 0010
         190.250 us: port down flags 0000
         215.210 us: port down flags 0010
         256.170 us: port down flags 0000
         ERROR 789.120 us: bmc: port 1 counts 2 transitions to down, the phy caused 1
    new: 182.130 us: port down flags 0010
         256.170 us: port down flags 0000

| Check | ef5f0e9 | After the repairs |
|---|---|---|
| `tb_link_monitor`, RXC stopped 10 µs in mid-window | 2 clears, 1 set | 1 clear, 1,086 cycles after the restart |
| `tb_link_monitor`, link clock stopped 5 µs without hold | 2 clears, 1 set | 1 clear, 774 cycles after the restart |
| Top level, RXC of port 1 stopped 10 µs inside a window | up, down and up again, 2 transitions counted | up once at 256.2 µs, 1 transition |
| `pred_check` drain aborts (seed 9, 12 tasks) | 8 tasks ended with ERROR or ABORTED | 12 |
| `tb_task_mgr` | does not build (no lane status ports) | pass, three planted faults caught |
| `tb_mgmt`, error event in the cycle of an `ALERT` clear | offered in the clear's cycle | offered a cycle ahead for the entry register, checked to meet the clear |
| `link_loss`, abort datagram after the fault | 26.0 and 25.9 µs | 26.0 and 25.9 µs |
| `link_loss`, ABORTED reported after the fault | 101.9 and 102.3 µs | 121.0 and 121.4 µs |
| `link_reset`, ABORTED reported after the fault | 129.9 and 130.3 µs | 141.5 and 141.9 µs |
| `loss_full_port`, link 0 up in its new epoch | 281.0 µs | 290.4 µs, 50.0 µs before the pause ends |

On the new RTL `make lint` is clean, `bash tb/unit/run.sh` passes all nine units,
`tb/top/run.sh smoke` passes its six cases, and the full list passes `registers`,
`rxc_stop`, `open_down`, `port_down`, `down_counters`, `link_loss`, `loss_counters`,
`malformed` and `r16_quotes`, and also `link_reset`, `link_pulse`, `port_reset`,
`link_noise`, `link_slow`, `link_drift`, `drift_inside`, `drift_retrain`, `reopen_loss`,
`loss_units`, `loss_done` and `loss_full_port`.

The ABORTED report of a link loss reaches the controller only once the link is up again,
so it moves with the retrain, and it was already past 100 µs before. The abort itself
ends with the lane flush and the abort datagram, which did not move. The card was not
synthesized or placed and routed with the 176 wires from the task manager to
management, and `area.sh` was not run again. No four-state run covers the new
`task_mgr` outputs.
