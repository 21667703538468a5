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

The CI list runs `smoke`, `stall`, `tx_reset` and the self-tests. The script builds once
into `build/tb/obj`, then for each case runs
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
offset and a slow sinusoidal wander against `clk_ref`. The controller sends the training
pattern until the return messages report the link up, then the frames of the case with
sequence numbers, epoch and CRC-32 filled in, and one idle word between frames. It keeps
every frame until it is acknowledged and resends from the acknowledged sequence number on a
NAK or after 10 us without progress. DATA frames are sent only within the 64 credit units of
their lane. Return messages are sampled on both clock edges, locked on their sync word and
accepted only with a good CRC-8. A new epoch clears the sequence and credit counts and ends
every task the controller had open.

Tasks are taken from the frames file in the order of their OPEN frames. Tasks of different
lanes run at once and share the link round robin. A task waits until the previous task of
its lane on the same link has ended, unless `early_open` is set. A task is finished when
its lane reports DONE, ERROR, ABORTED or REFUSED (cause 17) for its tag after its last
frame was sent, or when a later task of the lane has been accepted.

The BMC model (`bmc_spi.sv`) is an SPI master in mode 0 at 6.25 MHz, and `mdio_phy.sv`
decodes clause 22 frames on MDC and MDIO and answers reads with register value
0x7900 + 32 × PHY address + register.

The PHY model (`rgmii_phy.sv`) samples TXD and TX_CTL on both TXC edges, checks the
preamble, SFD, TX_ER, FCS and the 12-byte inter-frame gap, and writes each frame to the
capture file. Between frames it sends in-band status (link up, 1,000 Mb/s, full duplex)
with its own RXC. A frame sent while the model's link is down is not delivered.

## Checks

Each received frame is checked in `tb_pkg.sv`: station MAC, EtherType, IPv4 fields, header
checksum, identification counting from 0 per port, UDP length and checksum, zero padding,
and then the UDP payload, destination MAC, IP and ports against the next expected datagram
of its port, tag and lane. A task marked with `abort` in its scenario may stop after any of
its datagrams with the header-only abort datagram (END and ERROR, its code, the next
sequence number). For code 18 (port down) no abort datagram is expected, and for code 19
(core reset) none is required, because the reset clears the state that would build it.

At the end of a case every expected datagram must have arrived, no further datagram may
arrive for `settle_us`, every frame must be acknowledged, and for each lane the units
returned must equal the units charged. Each task's final lane state and cause must equal
the model's summary. The run stops 30 us after the first error.

The rate of a lane is measured two ways. The controller records the cumulative units
returned for the lane from the return messages and divides the units returned between 20 %
and 80 % of the task's charge by the time between those reports (64 bytes per unit, 3.07 us
resolution). With `TB_PROBES` defined (the default for the real design), probes on
`g_lane[l].lane.lf_valid` and `lf_ready` count the words the text front end takes per core
cycle, the cycles it refuses input, and the cycles `tf_ready` holds it back.

## Plusargs

Link knobs take the prefix `l0_` or `l1_`, PHY knobs `p0_` to `p3_`.

| Plusarg | Meaning |
|---|---|
| `case`, `capture` | case directory and capture file (set by the script) |
| `timeout_us`, `settle_us`, `drain_us`, `linger_us` | run limit (2,000), quiet time at the end (20), wait for datagrams once both links are idle (100), run time after the first error (30) |
| `seed` | seed of the drawn skews |
| `lN_ppm`, `lN_wander_ppm`, `lN_wander_us` | link clock offset, wander amplitude and period |
| `lN_skew_ps`, `lN_skew_max_ps` | skews of pairs 0 to 8 (pair 8 is the frame pair), or a bound to draw them from |
| `lN_idle_gap`, `lN_pace`, `lN_rate_mbs` | idle words between frames (1), per-mille chance of an extra idle word, payload rate cap |
| `lN_crc_err`, `lN_crc_rate`, `lN_crc_any` | new-frame indices corrupted once, per-mille corruption of every transmission, allow header words |
| `lN_sof_err` | new-frame indices sent once without their start-of-frame marker |
| `lN_ret_drop` | per-mille of good return messages ignored |
| `lN_timeout_us`, `lN_open_wait`, `lN_retry_us` | replay time-out (10), send DATA only after the OPEN is reported, retry interval of a refused OPEN (2) |
| `lN_hold_from`, `release_after_us`, `release_epochs` | tasks from this index wait until the given time and number of new epochs with both links up |
| `lN_max_active`, `lN_early_open` | tasks open at once, open a lane's next task right after the END of the previous one |
| `lN_stop_at_us`, `lN_stop_for_us` | stop the link clock |
| `lN_rate_lanes`, `lN_min_rate` | lanes whose credit rate is reported, and its lower bound in MB/s |
| `lN_steady_lanes` | lanes for which the controller must never wait for credits |
| `lN_min_replays`, `lN_min_timeouts` | replays and time-outs that must have happened |
| `pP_ppm`, `pP_phase_ns` | RXC offset and phase |
| `pP_down_at_us`, `pP_up_at_us` | in-band link down and up again |
| `pP_rxc_stop_at_us`, `pP_rxc_stop_for_us` | stop RXC |
| `cut_from_us`, `cut_to_us` | window in which frames cut by a reset are dropped without an error |
| `no_ip_id` | skip the IPv4 identification check |
| `core_reset_at_us`, `core_reset_ns`, `tx_reset_at_us`, `tx_reset_ns` | force the core or TX reset request (probes only) |
| `probe_lanes`, `probe_strict` | lanes reported by the front-end probes, fail on any refused cycle |
| `fault_at_us`, `abort_within_us` | fault time and the limit for abort datagrams and ABORTED reports |
| `expect_refused` | tags whose OPEN must have been refused at least once |
| `min_port_rate` | lower bound of each busy port's payload rate in MB/s |
| `model_no_ip_id` | run `check-frames` with `--no-ip-id` |
| `bmc_check`, `bmc_counters`, `bmc_mdio` | register check at the end (on), counters and ack, an MDIO write and read |
| `lN_junk_at` | new-frame indices before which a frame the card must drop is sent, alternately an invalid type and an old epoch |
| `flip_byte`, `drop_frame`, `dup_frame` | self-tests: corrupt, lose or repeat the second frame |

## Cases

| Case | Scenario | What it checks |
|---|---|---|
| `smoke` | `tb_smoke.json` | four text tasks on both links, drift, wander, skew, one CRC error per link with replay |
| `short` | `tb_short.json` | frames of 1 to 8 payload bytes, an empty task, a final unterminated row, no idle between frames, random pacing |
| `multi` | `tb_multi.json` | eight tasks on eight lanes and four ports at once, multi-datagram results, drift and skew |
| `registers` | `tb_multi.json` | as `multi`, then the counters, the ack in `LINK_STATUS`, and an MDIO write and read |
| `crc_replay` | `tb_multi.json` | listed and random CRC errors, lost start markers, invalid-type and old-epoch frames, dropped return messages, replays on NAK and on time-out |
| `stall` | `tb_stall.json` | four lanes of matching rows into one port, result FIFOs full, credits throttling the links |
| `malformed` | `tb_malformed.json` | every text error (1 to 8) at two alignments, the row-length limit, a refused descriptor, the columnar stub |
| `r1_rate` | `tb_r1_rate.json` | 1-, 2-, 3-byte and mixed rows, one lane per link at full link rate, at least 250 MB/s per lane |
| `r1_paced` | `tb_r1_rate.json` | the same rows offered at 255 MB/s, the controller never waits for credits |
| `r3_egress` | `tb_r3_egress.json` | 729-byte rows all matching on four ports, full 1,472-byte payloads, at least 113 MB/s per port |
| `r8_reopen` | `tb_r8_reopen.json` | a lane reopened for another port while its last datagram waits behind two busy lanes, REFUSED until released |
| `reset_core` | `tb_reset.json` | core reset in mid-traffic, cut tasks stop without further datagrams, new tasks on the same lanes afterwards |
| `reset_early` | `tb_reset.json` | as `reset_core`, new tasks sent as soon as the first new epoch is reported |
| `tx_reset` | `tb_tx_reset.json` | TX reset in mid-traffic, frames cut in the reset window, every task aborted (18), new tasks afterwards |
| `link_loss` | `tb_link_loss.json` | link 0 clock stopped for 5 us, abort datagrams (16) within 100 us, link 1 untouched, retraining |
| `port_down` | `tb_port_down.json` | in-band link down on port 1, ABORTED (18) within 100 us, other ports untouched, new tasks after link up |
| `rxc_stop` | `tb_port_down.json` | RXC of port 1 stopped for 25 us, the same checks |
| `open_down` | `tb_open_down.json` | as `rxc_stop`, with the next tasks opened while the port is still down (completed or aborted with 18) |
| `columnar` | `tb_columnar.json` | columnar tasks of every type, and two 3,012-byte rows carried across datagrams |
| `selftest_*` | `tb_smoke.json` | a flipped byte, a lost and a repeated frame must each fail both checks |
