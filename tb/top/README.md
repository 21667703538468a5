# Top-level testbench

The testbench drives `qf_card_top` at its pins in Verilator. Two link controller models send
the tasks of a case over the LVDS links bit by bit, four RGMII PHY models receive the
datagrams, and every datagram is compared with the reference model's expectations. The ECP5
primitives come from `sim/ecp5`, so the link receivers train on the real input delays and
gearing.

## Running

    tb/top/run.sh smoke            # the CI list
    tb/top/run.sh full             # every case
    tb/top/run.sh full r8_reopen   # named cases of a list
    make tb-rate                   # tb/top/rate.list, the full-length rate runs

The CI list runs `smoke`, `stall`, `tx_reset`, `relock` and the self-tests. The script
builds once into `build/tb/obj`, then for each case runs
`python3 -m qfmodel case` on the scenario, the simulation, and `python3 -m qfmodel
check-frames` on the captured frames. It prints one line per case and closes with
`N passed, M failed`. It exits non-zero when a case fails or cannot run, and a case that
cannot build its files, crashes or runs past `TB_CASE_TIMEOUT` seconds (default 1,200) fails.
`TB_JOBS` sets the Verilator build jobs and `TB_PARALLEL` the cases run at once (both 2 by
default), and `TB_NOBUILD=1` reuses the last build. `TB_DUT` replaces the list of design
sources, `TB_DEFINES` the defines (`+define+TB_PROBES` by default, none with `TB_DUT`) and
`TB_OUT` the output folder. `TB_COVERAGE=1` builds with line
coverage into `build/tb/obj_coverage`, and the closing lines then give the line coverage of
`rtl/` over the cases run (`build/tb/coverage.txt` lists it per file). A failing case then
ends with `$finish` instead of `$fatal`, so that its coverage is written, and still counts
as failed. Each case leaves `model.log`, `sim.log`, `capture.txt` and `check.log` in
`build/tb/cases/NAME`.

A list line holds the case name, the scenario and the plusargs of the run. A name that
starts with `!` is a self-test: it passes only when both the simulation and
`check-frames` reject the run.

## Models

The link controller (`link_ctrl.sv`) forwards a 250 MHz DDR clock with data centered in the
eye. Every data and frame pair has its own fixed skew, and the bit period carries a ppm
offset and a slow sinusoidal wander against `clk_ref`. For a set interval the clock can stop,
run at another frequency, or be replaced by noise. On a slow clock the whole controller runs
slower and learns of the loss only from the card. Noise toggles the clock pair at seeded
random intervals (0.5 to 6 ns by default) and redraws the data and frame pairs once between
two edges, while the controller sends nothing and ignores the return pair. After noise or a
stop the controller trains again, and an UP report in the old epoch then fails the case. The controller sends the training
pattern until the return messages report the link up, then the frames of the case with
sequence numbers, epoch and CRC-32 filled in, and one idle word between frames. It keeps
every frame until it is acknowledged and resends from the acknowledged sequence number on a
NAK or after 10 us without progress. DATA frames are sent only within the 64 credit units of
their lane. Return messages are sampled on both clock edges, locked on their sync word and
taken only with a good CRC-8 and the next sync word right after them. A new epoch clears the sequence and credit counts, and the
tasks the controller had open send nothing more. Lane reports outlive a link-loss epoch, so
each such task then waits for a report with its own tag. DONE, ERROR or ABORTED ends it with
that state, OPEN means the lane is still flushing, and IDLE (after a core reset) or another
tag means the card dropped its OPEN with the old epoch. The task is then recorded as lost. A
task of a link-loss abort whose OPEN had been accepted must not be reported lost, and one cut
by a core reset must not be reported OPEN again.

Tasks are taken from the frames file in the order of their OPEN frames. Tasks of different
lanes run at once and share the link round robin. A task waits until the previous task of
its lane on the same link has ended, unless `early_open` is set. A task is finished when
its lane reports DONE, ERROR, ABORTED or REFUSED (cause 17) for its tag after its last
frame was sent, or when a later task of the lane has been accepted.

The BMC model (`bmc_spi.sv`) is an SPI master in mode 0 at 6.25 MHz. It runs one
transaction at a time, and a write can be shifted out ahead with its last rising SCK
edge held until a given time or event, so that it takes effect about 50 ns after that
time. `mdio_phy.sv` decodes clause 22 frames on MDC and MDIO and answers reads with
register value 0x7900 + 32 × PHY address + register.

The PHY model (`rgmii_phy.sv`) samples TXD and TX_CTL on both TXC edges, checks the
preamble, SFD, TX_ER, FCS and the 12-byte inter-frame gap, and writes each frame to the
capture file. Between frames it sends in-band status (link up, 1,000 Mb/s, full duplex)
with its own RXC. A frame during which the model's link is down at any time is not
delivered, and no later datagram of its task may arrive except the abort datagram. On request
it sends ARP requests for the card IP to the card, back to back and some with a bad FCS, and
checks every ARP reply (station MAC, card IP, the requester's addresses). ARP replies are
counted but not passed to the datagram checks. It can also send one PAUSE frame to the
station MAC with given quanta. The pause runs from the end of that frame for quanta × 512
ns, and a frame that the card starts more than 1 us into the pause fails the case. The
1 us covers the crossing of the quanta into `clk_tx` and is a bound on the card's timing.
A link-down of the model ends the pause, as it does in the card.

Port faults and settings can also be timed on events of the run. The model's link can go down after a
task event or a given time after a datagram's frame has started, any number of times. Its
`RXC` can stop a given time before or after the end of a datagram's frame, which the model
predicts from the IPv4 length and the byte time once the header has passed, so that a stop
can fall inside the frame. The model records the last `RXC` edge before each stop and the
first one after it. The
testbench can clear a bit of `PORT_ENABLE` for a while, during which a frame that the port
starts more than 1 us after the write fails the case (the same bound as for a pause), and an
ARP request sent to it must get no reply. It can write a new station MAC and card IP, after
which every port must still send and answer with the old ones until its next enable, and
the given port is disabled and enabled again after a task event. The source MAC and IP of
every datagram and ARP reply are then checked against the values of the port's last enable,
and `check-frames` runs with `--no-source`.

## Checks

Each received frame is checked in `tb_pkg.sv`: station MAC, EtherType, IPv4 fields, header
checksum, identification counting from 0 per port, UDP length and checksum, zero padding,
and then the UDP payload, destination MAC, IP and ports against the next expected datagram
of its port, tag and lane. A task marked with `abort` in its scenario (one code, or a list of
the codes it may end with) may stop after any of its datagrams with the header-only abort
datagram (END and ERROR, its code, the next sequence number). After a datagram lost on the
wire that sequence number is only bounded from below, because the port may have dropped
staged datagrams as well. Only a link loss (code 16) sends an abort datagram. For code 18
(port down) and code 19 (core reset) none is sent, and one that arrives fails the case. A
task reported ABORTED with code 16 must have sent its abort datagram, unless its port went
down before the report, because the port-down flush also removes a waiting abort datagram.
The report may not come more than 13.5 us before the datagram's end at the PHY model. The
card releases the lane only after its port has sent the datagram, so the report follows the
datagram's end, and the 13.5 us is a loose bound.
The abort datagram of a task whose port was paused at the fault is timed against
`abort_within_us` from the end of the pause, because it waits behind the task's closed
datagrams and its transmission is outside the abort time.

At the end of a case every expected datagram must have arrived, no further datagram may
arrive for `settle_us`, every frame must be acknowledged, and for each lane the units
returned must equal the units charged. Each task's final lane state and cause must equal
the model's summary, and an aborted task's cause must equal the fault's code. The controller
also fails a case when a refused OPEN carries a cause other than 0 or 17, and when the lane
report still shows another tag eight reports (about 25 us) after an OPEN was acknowledged.
The run stops 30 us after the first error.

A task reported DONE or ERROR must have had every datagram delivered, so a datagram lost on
the wire or never sent fails the case even when the task is marked with `abort`. The one
exception is a frame that ended within `down_grace_ns` of the link going down, on a lane
that the probe saw released after the frame's end. The card learns of a link-down through
the in-band status about 100 ns after the PHY, so such a frame is lost before the card can
know it. A case whose event-timed fault, write or read never came about fails, and so
does a sweep run without the probes.

A task reported DONE or ERROR must also have had its port's `RXC` running from the start
of its last frame to 248 ns after its end (`release_guard_ns`), the guard of the
interface's section In-band status. Only a stop of 2.1 us or more counts. The port monitor
always finds such a stop, because it flags 50 `clk_ref` cycles without an edge of `RXC`
divided by 32, whose edges are 128 ns apart.

With `abort_required` every task marked with `abort` must end ABORTED with its code, so a
fault that the card misses cannot pass as a task that ran to the end. With `expect_lost` the
testbench clears the link lost bits of `ALERT` once both links are first up (the first
training sets them) and, at the end, requires them to equal the given mask. The clear must
be done before `fault_at_us`. With `retrain_in_pause` every link that started a new epoch
must have been reported UP in it before the given port's pause ended. With `full_lane`
(probes only) the lane's result FIFO must be full at `fault_at_us`, with five descriptors in
use or no room for a row, and its input held, and the abort datagram must be written into
the lane's reserved slot within `abort_within_us` of the fault. With `lN_slow_lost` a new
epoch reported UP while link N's clock is slow fails the case, because a link is lost as
long as its clock is off frequency.

A task cut by a new epoch must get its final report within 250 us of its link's first UP
in that epoch (`lN_final_within_us`). That covers an abort datagram behind seven full
frames (86.5 us) and the lane's turn on the return pair, and a longer pause of the task's
port needs a larger bound. The return pair must carry no valid message while the link
domain is in reset or its clock is stopped. The controller fails a case on any message
that its own receiver accepts (sync word, CRC-8 and reserved bits) and that holds samples
from both sides of a clock stop. With the probes it also fails one that ends more than
40 ns (and eight bit times of the link clock) after `linkN_sclk_rst` rises and less than
one message time (384 ns) after it falls, because such a message has bits sent in reset.

With `status_poll_from_us` the BMC reads `STATUS` about every 10 us until
`status_poll_to_us`. A port seen going down more often than the PHY model put faults on it,
or down at the last read, fails the case.

With `ref_stop_for_us` the case ends with a loss of PLL lock. It needs `bmc_mdio`, whose
MDIO read leaves non-zero data in `MDIO_DATA`. After the register checks the BMC writes
`FLASH_ADDR`, and `clk_ref` then stops low for the given time. The simulation PLL model
drops lock after two missing reference cycles and locks again after 32 steady ones, and
the lock loss resets the management block, the core logic and `clk_tx`. The BMC reads `ID`
until it returns 0x52514601, which must happen within 50 us of the restart. The read that
spans the release of the management reset is ignored by the card and returns 0, and any
other value fails the case. `MDIO_CMD`, `MDIO_DATA` and `FLASH_ADDR` must then read 0, and
a `FLASH_ADDR` that still holds its value shows that the stop never reached the management
reset. An MDIO read of PHY 1 register 2 must return its data again. `STATUS` is then read
every 10 us until both links are up and not lost and every port is up, with both
controllers up in a new epoch, within `relock_within_us` (400) of the restart. With the
probes the case also fails unless `rst_mgmt` was asserted and released around the stop.

The counters, `ALERT` and the other end-of-case reads are made before the stop, so none of
them sees it. No check is excluded once the step has started. The link, port and probe
checks stay armed through the resets, and the final checks run after both links are up
in their new epoch.

With `bmc_counters` every counter of the link, port and lane blocks is read at the end and
compared with what the case did:

| Counters | Expected |
|---|---|
| Link frames accepted, payload bytes | frames acknowledged to the controller and their payload lengths, plus at most the frames still unacknowledged when an epoch ended |
| Link bad CRC | frames the controller corrupted, checked only in a case without a new epoch |
| Link DATA frames discarded | at least the DATA frames whose every clean copy was sent after their task was reported ended, at most the DATA frames of tasks that did not end DONE plus those unacknowledged at an epoch change |
| Port frames and bytes sent | every frame the PHY model saw, ARP replies and frames sent while its link was down included |
| Port good and bad FCS, PAUSE | frames the PHY model sent, and the PAUSE frames among them with a good FCS |
| Port ARP replies and requests dropped | replies the PHY model saw, and the requests left unanswered (a bound if the port went down) |
| Port transitions to down | faults the PHY model put on the port, a bound if there were two |
| Lane tasks, rows, matched rows, datagrams, tasks ended with ERROR or ABORTED, tasks aborted | the model's summary and the reported final states. An aborted task counts at most the model's whole task and at least its datagrams that arrived |

The split of late DATA frames between distributor discards and a lane's flush, and the frames
accepted just before a link loss, depend on the design's timing, so those counts are bounds.
Row data bytes are only reported. A core reset restarts the lane counters and the discard
count, so the lane counters are then not checked and the discards only from above.

The rate of a lane is measured two ways. The controller records the cumulative units
returned for the lane from the return messages and divides the units returned between 20 %
and 80 % of the task's charge by the time between those reports (64 bytes per unit, 3.07 us
resolution). With `TB_PROBES` defined (the default for the real design), probes on
`g_lane[l].lane.lf_valid` and `lf_ready` count the words the text front end takes per core
cycle, the cycles it refuses input, and the cycles `tf_ready` holds it back.

The link rate is read at the core side of both frame buffers. A probe adds up the payload
bytes of every DATA frame that the task manager takes and stamps the total at each frame's
last beat. Each link's rate is taken between the frames at which it passed 10 % and 90 % of
its own payload, and the rate of both links over the span in which both were between those
marks. The rate runs of `rate.list` take about 1.8 ms of simulated time each and are run by
`make tb-rate` (part of `make full`, not of CI), with a case limit of 3,600 s.

| Case | Scenario | What it checks |
|---|---|---|
| `rate_half` | `tb_rate_half.json` | both links at full rate (no idle word between frames) into four busy lanes of mixed rows, results about 36 % of the input on one port each. Both links together must carry at least 970 MB/s of DATA payload (the 977 MB/s of back-to-back frames less 0.7 %), and the controller must never wait for credits |
| `rate_skew` | `tb_rate_half.json` | as `rate_half` with the link clocks 100 ppm apart, 50 ppm of wander, 300 ps of pair skew and two ports off frequency |
| `rate_over` | `tb_rate_over.json` | the same links and lanes with every row matching and projected, so the results would exceed the four ports. Both links together must carry at most 520 MB/s, every port at least 113 MB/s, and every datagram must match the model |

## Plusargs

Link knobs take the prefix `l0_` or `l1_`, PHY knobs `p0_` to `p3_`.

| Plusarg | Meaning |
|---|---|
| `case`, `capture` | case directory and capture file (set by the script) |
| `timeout_us`, `settle_us`, `drain_us`, `linger_us`, `error_limit` | run limit (2,000), quiet time at the end (20), wait for datagrams once both links are idle (100), run time after the first error (30), errors printed (40) |
| `seed` | seed of the drawn skews |
| `lN_ppm`, `lN_wander_ppm`, `lN_wander_us` | link clock offset, wander amplitude and period |
| `lN_skew_ps`, `lN_skew_max_ps` | skews of pairs 0 to 8 (pair 8 is the frame pair), or a bound to draw them from |
| `lN_idle_gap`, `lN_pace`, `lN_rate_mbs` | idle words between frames (1), per-mille chance of an extra idle word, payload rate cap in MB/s with one 512-byte frame of burst, also after idle time |
| `lN_crc_err`, `lN_crc_rate`, `lN_crc_any` | new-frame indices corrupted once, per-mille corruption of every transmission, allow header words |
| `lN_sof_err` | new-frame indices sent once without their start-of-frame marker |
| `lN_ret_drop` | per-mille of good return messages ignored |
| `lN_timeout_us`, `lN_open_wait`, `lN_retry_us` | replay time-out (10), send DATA only after the OPEN is reported, retry interval of a refused OPEN (2) |
| `lN_hold_from`, `release_after_us`, `release_epochs` | tasks from this index wait until the given time and number of new epochs with both links up |
| `lN_max_active`, `lN_early_open` | tasks open at once, open a lane's next task right after the END of the previous one |
| `lN_stop_at_us`, `lN_stop_for_us` | stop the link clock |
| `lN_noise_at_us`, `lN_noise_for_us`, `lN_noise_min_ns`, `lN_noise_max_ns` | replace the clock, data and frame pairs by noise, with clock edges 0.5 to 6 ns apart |
| `lN_slow_at_us`, `lN_slow_for_us`, `lN_slow_mhz`, `lN_slow_lost` | run the link clock at this frequency (4 MHz) for the interval, and fail on a new epoch reported UP meanwhile |
| `lN_rate_lanes`, `lN_min_rate` | lanes whose credit rate is reported, and its lower bound in MB/s |
| `lN_steady_lanes` | lanes for which the controller must never wait for credits |
| `lN_min_replays`, `lN_min_timeouts` | replays and time-outs that must have happened |
| `pP_ppm`, `pP_phase_ns` | RXC offset and phase |
| `pP_down_at_us`, `pP_up_at_us` | in-band link down and up again |
| `pP_rxc_stop_at_us`, `pP_rxc_stop_for_us` | stop RXC |
| `pP_rx_at_us`, `pP_bad_fcs`, `pP_arp` | send this many ARP requests with a bad FCS to the card, then this many good ones back to back |
| `pP_pause_at_us`, `pP_pause_quanta`, `pP_pause_bad_fcs` | send a PAUSE with these quanta to the card, and with a bad FCS for a self-test of the pause check |
| `cut_from_us`, `cut_to_us` | window in which frames cut by a reset are dropped without an error |
| `no_ip_id` | skip the IPv4 identification check |
| `reset_at_us`, `reset_bits`, `reset_ns` | write `RESET` with these bits (hex) over the BMC port so that the write takes effect at this time, read `RESET` and `STATUS` back while a held reset lasts, and write 0 this long after the first write (32,000 ns) |
| `probe_lanes`, `probe_strict` | lanes reported by the front-end probes, fail on any refused cycle |
| `fault_at_us`, `abort_within_us` | fault time and the limit for abort datagrams and ABORTED reports |
| `abort_required` | every task marked with `abort` must end ABORTED with its code |
| `retrain_in_pause` | port whose pause must outlast the retraining of every link with a new epoch |
| `full_lane` | lane whose result FIFO must be full at the fault, and whose abort datagram must reach its reserved slot within `abort_within_us` (probes only) |
| `expect_lost` | mask of the link lost bits that `ALERT` must show at the end |
| `expect_refused` | tags whose OPEN must have been refused at least once |
| `min_port_rate` | lower bound of each busy port's payload rate in MB/s |
| `model_no_ip_id` | run `check-frames` with `--no-ip-id` |
| `bmc_check`, `bmc_counters`, `bmc_mdio` | register check at the end (on), every counter and the ack, an MDIO write and read |
| `ref_stop_for_us`, `relock_within_us` | stop `clk_ref` for this long after the register checks (needs `bmc_mdio`), and the bound from its restart until both links and every port are up again (400) |
| `busy_abort_lane`, `busy_abort_port`, `busy_abort_after_us` | after the given time, disable the port (1) by forcing its `port_enable` bit once the lane has taken `busy_abort_beats` (8) beats in a row, for `busy_abort_for_us` (20), and fail unless the lane took a beat within `busy_abort_window` (4) core cycles before its abort pulse (probes only) |
| `link_rate_min`, `link_rate_max` | bounds in MB/s of both links' DATA payload read from the frame buffers, over the span in which each link moves from 10 % to 90 % of its own payload (probes only) |
| `lN_after` | `INDEX:LINK:TAG:EVENT,...`: the task of this index waits for an event of task (LINK, TAG), `acked` (its OPEN acknowledged), `accepted` (its OPEN reported), `end_acked` (its END acknowledged), `delivered` (its END datagram at the PHY model) or `final` (DONE, ERROR or ABORTED reported) |
| `lN_late_frame` | `INDEX:LINK:TAG:EVENT,...`: the new frame of this index is corrupted on its first transmission and not replayed until the event |
| `lN_stop_on` | `LINK:TAG:EVENT`: stop the link clock (for `lN_stop_for_us`) at the event instead of at a fixed time |
| `lN_late_final` | tags whose final report must come in a later epoch than the first |
| `lN_cut` | `TAG:SIZE,SIZE,...`: cut the task's data again into DATA frames of these sizes, in turn |
| `lN_idle_lanes` | lanes that must report IDLE after a new epoch until this link opens them |
| `lN_pending_lane`, `lN_pending_min` | lane whose units charged and not returned at `fault_at_us` must be at least the minimum |
| `stop_release_lane`, `stop_release_ns` | stop link 0's clock this long (300 ns) after the first release of the lane (probes only) |
| `reset_open_tag`, `reset_open_delay_ns`, `core_reset_ns` | hold link 0's frame port from the first transmission of this OPEN, hold the core reset through `RESET` once the OPEN is acknowledged and release it `core_reset_ns` later (10,000), or with a delay write a core reset pulse that long after the OPEN's first word and leave the port alone (probes only) |
| `lN_junk_at` | new-frame indices before which a frame the card must drop is sent, alternately an invalid type and an old epoch |
| `flip_byte`, `drop_frame`, `dup_frame` | self-tests: corrupt, lose or repeat the second frame |
| `lN_end_stops` | `TAG:DELAY_US:FOR_US,...`: stop the link clock this long after the first transmission of the task's END, for the given time. The lane's next task waits for the stop |
| `lN_sync_stops` | `AT_US:BITS:FOR_US,...`: from the given time, stop the link clock this many return bits after the next sync word has been received |
| `lN_final_within_us` | bound on the final report of a task cut by a new epoch, from the link's first UP in it (250) |
| `pP_down_with_link`, `pP_up_after_link_us` | in-band link down from the moment the given link's clock stops, up again this long after it restarts (3) |
| `status_poll_from_us`, `status_poll_to_us`, `status_poll_us` | read `STATUS` over the interval, each read starting 10 us after the one before or as soon as it has ended (a read takes 10.5 us), and count each port's transitions to down |
| `rxc_window_check` | every RXC stop must be detected and end in one window of the port monitor, counted from the release of `rst_ref` (probes only) |
| `sweep_lane`, `sweep_link`, `sweep_first`, `sweep_last`, `sweep_down`, `sweep_bits` | link reset pulses around the release grants of the lane's tasks, from `sweep_first` to `sweep_last` core cycles (-32 to 12), `RESET` value 0400 (probes only) |
| `ret_reset_at_us`, `ret_reset_link`, `ret_reset_tries`, `ret_reset_from_ns`, `ret_reset_step_ns`, `ret_reset_hold_us`, `ret_reset_lead_ns` | from the given time, hold the link (1) through `RESET` five times for 5 us, each starting on a `clk_ref` edge -6 ns from the end of a sync word on the return pair, 2 ns later at each attempt. The write's last SCK edge comes 168 ns ahead of that edge |
| `pP_down_on`, `pP_down_on_datagram`, `pP_down_delay_ns`, `pP_down_for_us` | link down `LINK:TAG:EVENT` after that task event, or `TAG:SEQ` after that datagram's frame started at this phy, plus the delay (0), for the given time (10) |
| `down_grace_ns` | frame end after a link-down within which a lost datagram of a released task is excused (0) |
| `pP_rxc_stop_on_datagram`, `pP_rxc_stop_delay_ns` | stop `RXC` this long (negative inside the frame, 0) after the end of the frame of datagram `TAG:SEQ` at this phy, for `pP_rxc_stop_for_us` (10) |
| `release_guard_ns` | time after the end of a task's last frame until which its port's `RXC` must have run for DONE or ERROR (248) |
| `rxc_sweep_lane`, `rxc_sweep_port`, `rxc_sweep_offsets_ns`, `rxc_sweep_for_us`, `rxc_sweep_done_ns` | `RXC` stop sweep over the tasks of the lane bound to the port (2), one stop per task at each offset from the end of its last frame (below), each lasting the next of 5 to 10 us, DONE required from `rxc_sweep_done_ns` (355) |
| `reset_on`, `reset_on_delay_ns`, `reset_on_bits`, `reset_on_hold_ns` | write `RESET` with these bits (1) so that it takes effect the delay after the task event `LINK:TAG:EVENT`, and clear it after the hold (32,000) |
| `disable_port`, `disable_at_us`, `disable_for_us`, `disable_arp` | clear the port's `PORT_ENABLE` bit at the time for the given span (30), read `STATUS` and `PORT_STATUS` while disabled and after, then `ALERT`, and send this many ARP requests while disabled |
| `station_port`, `station_mac`, `station_ip`, `station_at_us`, `station_after`, `station_off_us` | write the port's station MAC and `CARD_IP` (hex) at the time (60), check an ARP reply on every port, disable the port after the task event `LINK:TAG:EVENT` for the given span (5), check an ARP reply with the new values and release the held tasks |
| `alert_mask`, `alert_expect` | clear `ALERT` and write `ALERT_MASK` once both links are up, then require `ALERT` and `bmc_alert_n` to match at the end |
| `lane_status_lane`, `lane_status_after`, `lane_status_ended` | read `LANE_STATUS` of the lane alone and all eight in a burst once its task has delivered this many datagrams (10) and reports OPEN, with the task-ended bit expected on the listed lanes |
| `closed_counts`, `closed_port`, `closed_down_us` | `LANE:COUNT,...`: take the port's link down for the span (10) once every listed lane's datagram count (0x0208) reaches its count |
| `down_sweep_lane`, `down_sweep_port`, `down_sweep_from_ns`, `down_sweep_to_ns`, `down_sweep_step_ns`, `down_sweep_down_ns` | port-down sweep over the tasks of the lane (probes only): offsets from -600 to 800 ns around each release in steps of 10 ns, each down lasting 1,000 ns |
| `model_no_source` | run `check-frames` with `--no-source` |
| `loss_sweep_lanes`, `loss_sweep_datagram`, `loss_sweep_stop_ns`, `loss_sweep_stop_for_us` | port-down sweep across link losses (probes only): rounds of one task per listed lane, each link that owns one of them stopped for the given time (5) this long (4,000) after the last END of its tasks, or after every one of them has started the given datagram at its PHY |
| `loss_sweep_from_ns`, `loss_sweep_to_ns`, `loss_sweep_step_ns`, `loss_sweep_fine_ns`, `loss_sweep_down_us` | offsets of the port down from the link loss at the task manager, from -3,000 to 4,000 ns in steps of 250 ns, and every core cycle within the fine range (30 ns), each down lasting 10 us |
| `loss_sweep_released` | the sweep must also hold a task released before its port went down |

## Cases

| Case | Scenario | What it checks |
|---|---|---|
| `smoke` | `tb_smoke.json` | four text tasks on both links, drift, wander, skew, one CRC error per link with replay |
| `short` | `tb_short.json` | frames of 1 to 8 payload bytes, an empty task, a final unterminated row, no idle between frames, random pacing |
| `multi` | `tb_multi.json` | eight tasks on eight lanes and four ports at once, multi-datagram results, drift and skew |
| `registers` | `tb_multi.json` | as `multi` with three ARP requests back to back on port 0, and two with a bad FCS and two good ones on port 2, then the counters, the ack in `LINK_STATUS`, and an MDIO write and read |
| `relock` | `tb_alert_error.json` | one short task, the register checks and an MDIO read, then `clk_ref` stopped for 2 us. The PLL loses lock, and after the relock `ID` reads back, `MDIO_CMD` and `MDIO_DATA` read 0, an MDIO read returns its data, and both links come up in a new epoch |
| `crc_replay` | `tb_multi.json` | listed and random CRC errors, lost start markers, invalid-type and old-epoch frames, dropped return messages, replays on NAK and on time-out |
| `stall` | `tb_stall.json` | four lanes of matching rows into one port, result FIFOs full, credits throttling the links |
| `malformed` | `tb_malformed.json` | every text error (1 to 8) at two alignments, the row-length limit, a refused descriptor, the columnar stub |
| `r1_rate` | `tb_r1_rate.json` | 1-, 2-, 3-byte and mixed rows, one lane per link at full link rate, at least 250 MB/s per lane |
| `r1_paced` | `tb_r1_rate.json` | the same rows offered at 255 MB/s, the controller never waits for credits |
| `r3_egress` | `tb_r3_egress.json` | 729-byte rows all matching on four ports, full 1,472-byte payloads, at least 113 MB/s per port |
| `r8_reopen` | `tb_r8_reopen.json` | a lane reopened for another port while its last datagram waits behind two busy lanes, REFUSED until released |
| `reset_core` | `tb_reset.json` | core reset held through `RESET` for 32 us in mid-traffic, `RESET` and `STATUS` read while held, cut tasks stop without further datagrams, new tasks on the same lanes afterwards |
| `reset_early` | `tb_reset.json` | as `reset_core` with a core reset pulse, new tasks sent as soon as the first new epoch is reported |
| `tx_reset` | `tb_tx_reset.json` | TX reset held through `RESET` in mid-traffic, frames cut in the reset window, every task aborted (18), new tasks afterwards |
| `link_reset` | `tb_link_loss.json` | link 0 reset held through `RESET` for 32 us in mid-traffic, abort datagrams (16) within 100 us, link 1 untouched, retraining into a new epoch, new tasks afterwards |
| `link_pulse` | `tb_link_loss.json` | as `link_reset` with a link 0 reset pulse |
| `port_reset` | `tb_port_down.json` | port 1 reset held through `RESET` for 32 us in mid-traffic, ABORTED (18) within 100 us, other ports untouched, new tasks on port 1 afterwards |
| `link_loss` | `tb_link_loss.json` | link 0 clock stopped for 5 us, abort datagrams (16) within 100 us, link 1 untouched, retraining |
| `link_noise` | `tb_link_loss.json` | link 0 clock, data and frame pairs carry noise for 60 us. Link 0 lost in `ALERT`, both tasks ABORTED (16) with abort datagrams within 100 us, link 1 untouched, retraining |
| `link_slow` | `tb_link_loss.json` | link 0 clock at 4 MHz for 60 us, then 250 MHz again, the same checks |
| `link_drift` | `tb_link_loss.json` | link 0 clock 7 % slow (232.5 MHz, 148.8 toggle edges per window) for 200 us, the same checks, and no new epoch while the clock is slow |
| `drift_inside` | `tb_multi.json` | link 0 clock 4 % slow (240 MHz, 153.6 edges) for 60 us, inside the specification's range. No loss in `ALERT`, every task ends as the model says |
| `drift_retrain` | `tb_link_loss.json` | link 0 clock 4 % slow from 140 us to the end, stopped for 5 us at 150 us. The link must retrain on the slow clock, which is inside the specification's range, and the held tasks must complete |
| `loss_counters` | `tb_link_loss.json` | as `link_loss`, with the counters |
| `port_down` | `tb_port_down.json` | in-band link down on port 1, ABORTED (18) within 100 us, other ports untouched, new tasks after link up |
| `down_counters` | `tb_port_down.json` | as `port_down`, with the counters (one transition to down on port 1, the discarded late DATA frames of the aborted tasks) |
| `rxc_stop` | `tb_port_down.json` | RXC of port 1 stopped for 25 us, the same checks |
| `open_down` | `tb_open_down.json` | as `rxc_stop`, with the next tasks opened while the port is still down (completed or aborted with 18) |
| `columnar` | `tb_columnar.json` | columnar tasks of every type, and two 3,012-byte rows carried across datagrams |
| `reopen_loss` | `tb_reopen_loss.json` | link 0 stopped as soon as the OPEN of 0000 is reported, before any DATA. After retraining lane 0 reports 0000 ABORTED 16, never IDLE or another tag, and not before its abort datagram. Link 0's next OPEN waits for that report. An OPEN of 0001 for lane 0 through link 1 while 0000 owns it is REFUSED with cause 0 and retried |
| `reset_open` | `tb_reset_open.json` | core reset held through `RESET` while the OPEN of 0100 waits in link 0's frame buffer, then lane 0 reports IDLE on both links and the next OPEN on lane 0 is accepted and runs to DONE |
| `reset_wire` | `tb_reset_open.json` | as `reset_open`, with a core reset pulse whose write takes effect about 840 ns after the OPEN's first word, so that the reset ends 1.03 us after it, while link 0 commits the OPEN |
| `late_frames` | `tb_late_frames.json` | task 0000 on link 0 ends in error in DATA 0, and its DATA 1 is corrupted once and replayed only after task 0000 of link 1 owns lane 0. The replay is discarded, its units come back on link 0, and link 1's task gets only its own bytes |
| `late_counters` | `tb_late_frames.json` | as `late_frames`, with the counters (the discarded replay on link 0) |
| `inflight` | `tb_inflight.json` | the error is on the last byte of DATA 0, DATA 1 follows with no idle word, and the same tag then opens lane 0 through link 1 and gets none of DATA 1 |
| `table_events` | `tb_table_events.json` | an error meets a full lane buffer (at least 48 units held at 290 us) while link 0 keeps sending the task's 64-byte frames, so flush returns, discards and table drains fall together, and the units returned end equal to the units charged |
| `loss_units` | `tb_loss_units.json` | link 0 stopped with at least 32 units held in lane 0, the new epoch's unit counts start from 0 and cover only new frames, and the next task on lane 0 completes |
| `seq_wrap` | `tb_seq_wrap.json` | 65,540 frames on link 0 with the frames of sequence numbers 0xFFFF and 0x0000 corrupted, so the replay crosses the wrap. Every row arrives once, and the frame, row and datagram counters must match |
| `flush_units` | `tb_flush_units.json` | port 1 down while lane 0 holds at least 13 units in DATA frames of 1, 63, 64, 65 and 512 bytes. Every held unit comes back once, and the next task on the lane has the whole window |
| `loss_done` | `tb_loss_done.json` | link 0 stopped 300 ns after lane 1 is released by 0003, before its DONE reaches the controller. After retraining the lane still reports 0003 DONE, so the task is not lost and the next task on the lane opens |
| `loss_full_port` | `tb_loss_full_port.json` | port 0 paused by a PAUSE of 400 quanta (204.8 us) from 135.6 us, so lane 0's result FIFO is full when link 0 stops at 180 us. The abort datagram is in the reserved slot within 100 us, link 0 retrains while port 0 is still paused, and the closed datagrams and the abort datagram arrive in order after the pause |
| `leftover` | `tb_leftover.json` | an error with the lane buffer full (at least 48 units held at 290 us), then lane 0 opened through link 1, whose datagrams hold no byte of the old task |
| `r14_keys` | `tb_r14_keys.json` | 1- and 2-digit decimals, a decimal of scale 1 and dates in short rows against every operator, keys that differ only in their low 32 bits (R14), so row `5` must pass `< 7`, in frames of 3 to 512 bytes |
| `r16_quotes` | `tb_r16_quotes.json` | quoted strings compared without their quotes (R16): `"zebra, inc"` fails `< m`, separators and terminators inside quotes, a task with its own separator, terminator and quote, and a doubled quote at every byte position of a 64-bit word, in frames of 2 to 512 bytes |
| `r16_rate` | `tb_r16_rate.json` | rows full of doubled quotes, one lane per link at full link rate, at least 250 MB/s per lane |
| `r16_paced` | `tb_r16_rate.json` | the same rows offered at 255 MB/s, the controller never waits for credits |
| `align` | `tb_align.json` | field ends on every byte lane, 32-byte strings at every offset of a 16-byte word (two and three words), quoted 32-byte content with a doubled quote, rows of 1,024 bytes and a final unterminated row of 1,023 bytes |
| `col_types` | `tb_col_types.json` | every column type against every operator, values that differ in the low or high half, sign and extremes, and an empty projection |
| `col_malformed` | `tb_col_malformed.json` | every columnar error (9 to 14) in the header, the metadata, the lengths and truncated groups, with the rows of the group before kept |
| `col_long` | `tb_col_long.json` | rows of 4,088 bytes from 4 KiB groups (R2), one with an int64 beside the string, in frames of 509 bytes |
| `col_mixed` | `tb_col_mixed.json` | text and columnar tasks alternating on one lane of each link, and side by side on four lanes |
| `col_rate` | `tb_col_rate.json` | 4 KiB groups of 1,022 int32 rows, all matching and projected, and runs of 12-byte groups (R4), one lane per link at full link rate, at least 250 MB/s per lane |
| `col_paced` | `tb_col_rate.json` | the same groups offered at 255 MB/s, the controller never waits for credits |
| `col_loss` | `tb_col_loss.json` | as `link_loss` with columnar tasks, both link 0 tasks ABORTED (16) |
| `col_down` | `tb_col_down.json` | as `port_down` with columnar tasks, both port 1 tasks ABORTED (18) |
| `r15_abort` | `tb_r15_abort.json` | port 1 disabled after eight beats in a row into lane 5, so that its abort (18) meets words of the task on their way into the lane, and lane 5 reopened at once from link 1 for another port (REFUSED until the release). The new task must get only its own bytes |
| `done_staged` | `tb_done_staged.json` | port 1 down for 10 us in the step in which lane 7 reports its five-datagram task DONE. The task must be ABORTED 18 or have every datagram delivered |
| `done_wire` | `tb_done_staged.json` | as `done_staged`, with the down 3.75 us after datagram 3 started at the PHY |
| `reset_staged` | `tb_reset_staged.json` | core reset 5 us after task 0505 reports DONE, while port 2 streams full datagrams of another task. Task 0505 must have every datagram delivered |
| `down_sweep` | `tb_down_sweep.json` | port 1 down once per task of lane 3, swept from 600 ns before to 800 ns after the release of its one datagram in steps of 10 ns (below) |
| `loss_error` | `tb_loss_error.json` | link 0 and link 1 stopped 10 us after the END of tasks on lanes 0, 1, 6 and 7 that have ended with ERROR, each lane's port down from 3 us before to 11 us after the link loss in steps of 500 ns. The ignored link-loss abort must not keep a later port down from aborting the task (18) (below) |
| `loss_drain` | `tb_loss_drain.json` | as `loss_error` with tasks still running at the loss, each link stopped 4 us after datagram 1 of both its tasks has started, downs from 3 us before to 4 us after the loss, and every core cycle within 30 ns of it. A task aborted with 16 must send nothing after the port down (below) |
| `port_disable` | `tb_port_disable.json` | port 2 disabled for 30 us while three tasks stream full datagrams to it. The tasks end ABORTED 18, `STATUS` bit 6 and `PORT_STATUS2` bit 5 read 0, no frame starts after the one in progress, an ARP request gets no reply, no alert or transition to down is counted, and new tasks run after the enable |
| `station` | `tb_station.json` | station MAC of port 1 and `CARD_IP` written while every port is enabled. Datagrams and ARP replies keep the old ones on every port, and port 1 sends the new ones after it is disabled and enabled again |
| `alert_error` | `tb_alert_error.json` | a quote inside an unquoted field ends a task with ERROR. `ALERT` must read 0x1000 and `bmc_alert_n` be low with `ALERT_MASK` 0x1000 |
| `lane_status` | `tb_lane_status.json` | `LANE_STATUS` read alone and in a burst while lane 1 (link 0, port 0) streams its tenth datagram and lane 6 (link 1, port 3) has ended behind a PAUSE of 600 quanta |
| `down_closed` | `tb_down_closed.json` | port 1 paused by 65,535 quanta, and taken down once lane 2 has closed its five datagrams and lane 4 its one. Both tasks end ABORTED 18, and each lane counts one task at 0x020A and 0x020C |
| `selftest_*` | `tb_smoke.json` | a flipped byte, a lost and a repeated frame must each fail both checks |
| `end_loss` | `tb_end_loss.json` | link 0 clock stopped for 10 us, 4 us after the END of a five-datagram task on lane 0, with port 0 down in its in-band status from the stop to 3 us after the restart. After retraining the task must be reported ABORTED (18), and lane 0 is then opened from link 0 and from link 1 |
| `end_stop` | `tb_end_stop.json` | thirteen three-datagram tasks on lane 0 of link 0, each followed by a clock stop of 5, 10 or 15 us that starts 8 to 17 us after its END, 0.75 us later each time. Every task must get its final report after retraining, and lane 0 is then opened from link 1 |
| `release_reset` | `tb_release_reset.json` | link 0 reset pulses around the release grants of one-datagram tasks on lane 0, from 32 core cycles before the reset to 12 after it. Every task must get its final report after retraining |
| `ret_stop` | `tb_ret_cut.json` | link 1 clock stopped for 5 us right after a sync word on its return pair. No accepted message may hold samples from both sides of the stop |
| `ret_reset` | `tb_ret_cut.json` | link 1 held through `RESET` five times, each hold starting 6 ns before to 2 ns after the end of a sync word. No accepted message may have bits sent in the reset |
| `rxc_restart` | `tb_rxc_restart.json` | RXC of ports 0 to 3 stopped for 5, 15, 25 and 35 us, each stop detected and ended within one window of the port monitor. `STATUS` read about every 10 us must show each port going down once and coming up once, and the counters one transition to down per port |
| `rxc_last` | `tb_rxc_last.json` | `RXC` of port 2 stopped for 5 us, 1.39 us before the end of the second and last datagram of a task on lane 7. The task must end ABORTED (18) |
| `rxc_sweep` | `tb_rxc_sweep.json` | `RXC` of port 2 stopped once per task of lane 7, from the middle of its last frame to 300 ns after its end (below) |

The cases from `reopen_loss` to `leftover` replay the counterexamples of the link-protocol
model check (`runs/model-check.md`) at the pins, and `loss_done` adds the lost-report case
for a task that ends normally. Where the model needs an exact cycle, the case reaches the
same state with a wider margin. `reset_open` and `reset_wire` need the probes. Neither
reaches a frame of the old epoch in the task manager, because the core reset empties the core
side of the frame buffer and no frame is committed between the end of the reset and the
epoch bump, so the task manager's own epoch check is covered only by a unit testbench.
`inflight` cannot place the distributor's header read in the cycle in which the lane flags
its error, `flush_units` holds whatever the lane buffer has at the fault rather than exactly
the five frames of 13 units, and `table_events` cannot make the credit table's drain and its
two kinds of returns meet in one named cycle. Those exact alignments need unit testbenches of
`task_mgr` and `task_ret`.

`end_stop` and `release_reset` place a lane's release grant against the loss of its link.
A grant made while the link clock is stopped but before the link reset (about 1.3 us) waits
in the return queue, and `end_stop` steps the stop by less than that against a grant that
comes 14.9 us after the task's END. `release_reset` aims each pulse one core cycle further
from the grant, using the delays that the pulse before it gave, and a pulse that lands more
than four cycles off is aimed again. The pulse starts on a `clk_ref` edge and the grant
follows `clk_tx`, so only two or three offsets of each 40 ns period can be reached at the
pins, and the case fails unless every four consecutive offsets of the range hold one that was
reached. From 32 cycles before the reset the state has reached `link_ret` long before the
clock stops, and by 12 cycles after it the reset has reached the core side of the return
queue, which then holds the state until the link is back. A full sweep needs up to 47
pulses, about 4.9 ms of simulated time and four to five minutes of run time.

`ret_reset` aims at a return bit. The hold takes effect on a `clk_ref` rising edge 168 ns
after the write's last SCK edge, so each attempt picks a later message whose sync word ends
the wanted distance before an edge, with link 1 at +100 ppm so that the message phase drifts
against `clk_ref` by 0.04 ns per message. The link report of a clock restart is not
covered at the pins. The link monitor does not judge a window in which the restart sequence
ran, and a stopped link clock reruns that sequence every 1.9 us.

Every reset case drives its reset through `RESET` over the BMC port, with the write
shifted out ahead and its last SCK edge at the given time. The probes fail a case in
which a frame, a lane input or a return queue entry is accepted while the core is in
reset, a result FIFO is read while `clk_tx` is in reset, or a port's MAC takes a staged
word while the port is in reset, and they log the first transfers after each release.
From the pins none of these cases can place an access in the exact first cycle after a
release. Those accesses are placed by the unit testbenches instead. `tb_resets`
(`tb/unit/resets`) offers a return queue word and a lane input word in the first cycle
after the core logic leaves reset, writes a link frame in the first SCLK cycle after a link reset, has the
core side finish a frame across the link reset, checks that the first capture of link
0's input cells after a link reset holds the word at the pins, checks that a lane's
result FIFO refuses writes in the first cycle after a core reset until its flush
handshake has closed and then carries a datagram whole, offers a datagram to the stager from its
first cycle after a `clk_tx` reset, and starts an ARP request's preamble in the first
`RXC` cycle after a port reset. The `mgmt` testbench starts an SPI transaction in the first cycle after a
management reset and the `text_fe` testbench writes a descriptor in the first cycle
after a core reset.

`link_reset` first failed with 7 units returned on lane 1 in the new epoch of link 0,
none charged: the link reset cleared the core side of the frame buffer in the middle of
a frame, and the task manager took the next frame's words as the rest of it. The frame
buffer now takes a link reset on its core side through a handshake, between frames.

The sweep of `down_sweep` runs one short task after another on lane 3, each with a single
datagram of 64 bytes. The first task runs without a fault and gives the delay from the
controller's END frame to the lane's release (`lane_release`, a probe). Each later task
takes the lowest offset not yet reached and drops the PHY's link for 1 us at that offset
from the predicted release. An offset after the release is measured, and one before it is
predicted from the last measured delay, which varied by 8 ns over the run. The case fails
unless every 10 ns step from -600 to 800 ns is reached, the lowest offset ends ABORTED and
the highest DONE with its datagram delivered, so that the change from a task that the down
aborts to one that has left the card whole lies inside the range. It takes about 195 of its 240 tasks
and 1.7 ms of simulated time. It runs without `down_grace_ns`. A down 410 ns or more before
the release loses the frame on the wire, the task is ABORTED (18) for downs up to 140 ns
before the release, and from 130 ns before it the task ends DONE with its datagram
delivered.

The sweep of `rxc_sweep` runs 33 tasks of two datagrams on lane 7 of link 1, bound to port
2, whose last frame lasts 3.12 us. Each stop is aimed at the next offset from the end of
that frame, in coarse steps inside it (1,560, 1,200, 900, 600, 400, 250 and 150 ns before
the end), in fine steps around the end (100, 60, 30 and 10 ns before it, at it, and 10,
30, 60, 100, 150 and 200 ns after it) and around the guard (220, 230, 240, 248, 256, 265,
280, 300, 320 and 340 ns after it), and at 355, 400, 520 and 600 ns after it, where the
specification's section Lane release leaves the task DONE from 355 ns. Each stop lasts 5
to 10 us, so the monitor finds it, and the lane's next OPEN waits until `STATUS` shows the
port up again, 41 to 82 us after the restart. The last task runs without a stop and must
end DONE. The offset is measured from the frame's end at the phy to the last `RXC` edge,
and it must land within 10 ns of its aim. A task whose stop came up to 248 ns after the
end must end ABORTED (18) within `abort_within_us` of the stop, one whose stop came from
`rxc_sweep_done_ns` on must end DONE with both datagrams delivered, and one in between may
end either way. The case takes 4.0 ms of simulated time and about three minutes. Every
stop lands within 4 ns of its aim, the tasks end ABORTED (18) up to the stop 320 ns after
the end and DONE from the one at 340 ns, and each ABORTED report comes 3 to 6 us after the
stop.

The sweeps of `loss_error` and `loss_drain` run rounds of four tasks, one on each of lanes
0 and 1 (link 0, ports 0 and 1) and lanes 6 and 7 (link 1, ports 2 and 3). A round waits
for every task of the round before to be reported. Each link's clock stops right after an
edge of its SCLK divider, which fixes the link loss at the task manager to a known clk_ref
edge (1,350 or 1,390 ns after it), and each task takes the lowest offset not yet reached for
its port down, aimed from the predicted loss and the port's last measured delay from the
PHY to the task manager (70 to 80 ns). Offsets are measured on the task manager's inputs
`link_lost` and `port_down`, exact to the core cycle. Each task must then end as the order
of the loss, its port down and its lane's release gives:

| Order | Final state |
|---|---|
| released before its port went down | as the model says if its final datagram was closed before the loss, else ABORTED 16 with its abort datagram |
| port down before the loss, not released | ABORTED 18 |
| port down in the cycle of the loss or after it, final datagram closed before the loss | ABORTED 18 |
| port down in the cycle of the loss or after it, task still running at the loss | ABORTED 16 |

Within 100 ns of the release, and of the final datagram's close against the loss, the
outcomes of both sides are accepted. A task that was not released before its port went down
may start no frame later than 1 us after the down reached the task manager, which leaves the
frame on the wire and the way of the down to the MAC. The case fails unless every offset is reached and
some task had its port go down before the loss and some between the loss and its release,
and `loss_error` also needs a task released before the down. The generic checks add that a
task reported DONE or ERROR has every datagram delivered and that no datagram follows one
lost on the wire. The tasks of `loss_error` send 2,361 bytes of rows (a full datagram and an
error datagram of 884 bytes of rows), those of `loss_drain` 11 KB (eight datagrams, seven of
them full), from `tests/cases/tb_loss_sweep.py`. `loss_error` reaches its 30 offsets in 8
of its 12 rounds and `loss_drain` its 22 in 6 of 10, each in about 1.6 ms of simulated time
and a little over a minute.

`done_staged` and `reset_staged` time their fault on the DONE report of a task, which the
card sends only after the task's last frame and its guard. The down of `done_staged`
therefore finds every datagram of task 0707 delivered, and the core reset of
`reset_staged` finds no datagram of task 0505 staged. The frame on the wire at a down is
covered by `done_wire` and `down_sweep`, and a core reset that meets a staged datagram by
`udp_mac_tb`, but no top-level case places a core reset while a port holds a staged
datagram of an unreleased task.

## Known misses

`columnar` and the eight `col_*` cases are expected to fail in this image, because the
columnar front end is not in it and every columnar task ends as ERROR with code 15, while
the scenarios expect the full columnar results. Each of them stops at the first datagram of
a columnar task, a 16-byte error datagram.

## Case history

The full list passed 46 of its 55 cases on commit 0d5d56c, and the nine misses were the
columnar cases above. `r16_paced`, added in commit 7ef7fb5, passes as well. On commit
0d5d56c the text cases `r14_keys`, `r16_quotes` and `align` pass, and `r16_rate` measures
395.8 MB/s per lane from the credit returns (416.7 MB/s for the shortest rows, within the
3.07 us resolution) with the front end taking one word per core cycle. In `r15_abort` the
abort pulse reaches lane 5 20 ns after port 1 is disabled, in the cycle of the lane's last
beat, and link 1's OPEN, refused three times, is accepted 6.5 us later. Its check fails, as
it must, with a window of -1 cycles and on lane 7, which takes no beats.

Before commit 0d5d56c the controller timed the report of a task that the card had ended
early (ERROR or a port-down ABORTED) only once it had sent the rest of the task's frames,
which the distributor then discards. The abort time of a port down therefore grew with the
task. The report is now timed when it arrives, and the specification's table of measured abort
times gives the figures.

`drift_retrain` failed before commit 15dcb20: after the stop, link 0 was reset every 40.96
us and never trained, because the window that contained each relock counted about four edges
fewer (149 instead of 153), below the limit of 152. A window with a restart after the first
is no longer judged, and the case passes.

`loss_full_port` first failed on the ABORTED report of the paused lane, which came 10.1 us
before its abort datagram reached the PHY model, against a margin of 1 us. The lane is
released when the abort datagram leaves the result FIFO, as the specification's task life
cycle says, and the port's second staging buffer then holds it behind the last full
datagram on the wire. The margin is now one frame time, and the case passes: the result
FIFO is full at the fault (five descriptors), the abort datagram is in the reserved slot
1.4 us after the fault, link 0 is up in its new epoch 59.4 us before the pause ends, no
frame starts in the pause, and the seven closed datagrams and the abort datagram arrive in
order 87.0 us after it.

The abort times measured by the new link cases, from the fault to the abort datagram at the
PHY model, are 25.9 us for `link_noise` and `link_slow` (both tasks), and 50.5 and 75.3 us for
`link_drift`, which include the datagrams queued ahead. The probe on `link_lost` shows link 0
lost 3.8 us after the noise starts, 1.4 us after the clock drops to 4 MHz and 24.2 us after it
drops to 232.5 MHz, within the two windows (41 us) that the specification allows.
