# rancor-qf

rancor-qf is the FPGA image of a storage-node query-filter card. It runs on one LFE5U-85F
in the CABGA381 package. Two source-synchronous LVDS links from the drive controller bring
file blocks and task messages, eight filter lanes parse delimited-text and columnar files
and evaluate up to eight predicates, a 256-bit truth table and a projection per task, and
four RGMII ports send the projected matching rows as UDP/IPv4 datagrams. A BMC manages the
card over an SPI register port.

The design is written in SystemVerilog. The function, formats, clocks, pins and rates are
in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the review
findings with the test or run that covers each in `doc/design_review.rst`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | Clock-crossing cells, dual-clock FIFO, CRC-32 step, unit boundary stages and credit FIFOs |
| `rtl/link` | `link_rx`: training, alignment, framing, CRC, go-back-N, return pair |
| `rtl/core` | `task_mgr` (distributor), `lane_fifo`, `link_monitor` |
| `rtl/lane` | `qf_lane`: `text_fe`, `col_fe`, `pred_check`; `result_send` |
| `rtl/eth` | `udp_mac_top`: UDP/IPv4 framing, FCS, RGMII, PAUSE, ARP |
| `rtl/top` | `qf_card_top`, clocking, link I/O cells, `mgmt` |
| `sim/ecp5` | Behavioral models of the ECP5 primitives, simulation only |
| `constraints` | Pin plan and LPF, generated from the Trellis database by `make_pins.py` |
| `model` | Bit-exact Python reference model `qfmodel` (see `model/README.md`) |
| `formal/murphi` | Murphi models of the link protocol |
| `tb` | Top-level testbench (`tb/top`), unit testbenches (`tb/unit`) |
| `tests` | Model unit tests, flow tests, test cases |
| `flow` | Synthesis, place and route, checks, planted faults |
| `runs` | Records of the runs that decided something |

## Build and test

The test command, run by CI on a clean checkout:

    make test

It needs Yosys with `read_slang`, nextpnr-ecp5 with ecppack, Verilator, Icarus Verilog and
Python 3 with pytest (`.ci/run` installs pytest). It runs these checks side by side and ends
with a line `N passed, M failed`:

| Check | What it runs |
|---|---|
| `tools` | Every tool and the Trellis database are present |
| `lint` | `verilator --lint-only -Wall` on the whole top level |
| `pytest` | Reference model unit tests, flow tests (LPF checker, clock nets, carry trim, adder map proven against its RTL, reset copies kept, floorplan fill, hold check and routed crossing delays on small routed designs, LUT depth count and quasi-static crossing structure on small synthesized designs, the planted-fault runner's verdicts) |
| `unit` | Every unit testbench (`tb/unit/run.sh`) |
| `tb-smoke` | Top-level testbench, smoke list, against the reference model |
| `synth` | `synth_ecp5` of the whole design, rejecting latches and non-primitive cells |
| `lpf-check` | The LPF against the pin plan, the clock table and the netlist's ports |
| `pack` | nextpnr pack for the LFE5U-85F CABGA381 |
| `mutants` | Each planted fault in `flow/mutants.tsv` must be caught by its check |

Outside CI:

    make model    # Murphi model check of the link protocol (installs rumur)
    make ooc      # each unit alone, out of context, a third above its clock
    make pnr      # synthesis, HeAP placement by wirelength (block RAMs bound by flow/floorplan.py) and route on four seeds side by side, bitstream
                  # FLOORPLAN=regions adds the unit regions, FLOORPLAN=none leaves placement to nextpnr
    make lut-depth  # LUT levels ahead of every register and block RAM input, by clock and unit
    make signoff  # netlist smoke test, four-state run, coverage, clock crossings
    make signoff-delays  # routed delay of every listed clock crossing on the committed seed, against its bound
    make signoff-hold    # hold across clocks and at the I/O registers on the committed seed's routed netlist
    make full     # all of the above with the full testbench list

`flow/place_paths.py` is a nextpnr `--pre-route` script that lists the worst paths of each
clock after placement from nextpnr's own delay estimates, hours before a route of the card
ends (usage in its first lines); the timing work of the last commits was measured with it.

`build/` holds every generated file. A stage reruns when the content of its inputs changes.
On a clean clone of commit ee712df with an empty HOME, `.ci/run` passed all nine checks in
8 min 32 s on this machine; the unit testbenches and the synthesis of the whole card take
most of it.

## Status

Figures name the run that made them; `runs/` keeps the records. Unless a line says
otherwise, the rate cases, the unit testbenches, the lint, the pack, the units alone
(`make ooc`), the four-state run, the netlist smoke case, the crossings and the coverage
come from commit 77d7306, the RTL of this commit (`runs/2026-12-24-full-77d7306.md`), and
the full top-level list from commit ddc0fb3, on the same RTL
(`runs/2026-12-25-mdio-reset-checks.md`): 60,602 LUT4s (72 %), 52,663 flip-flops and 202 of 208
block RAMs (97 %). The only routed card is that of commit 3ff636f
(`runs/2026-12-22-routed-card-3ff636f.md`); the routes of later netlists are listed in known
issue 1, and no route of this RTL was run.

### Met

- The main path runs end to end at full width: both links, the task manager, eight lanes
  with the text front end and the predicate checker, four MACs and management, under the
  self-checking top-level testbench against the reference model (`tb/top`). The full list
  passes 70 of its 79 cases, with drifting link clocks, per-pair skew, CRC errors with
  replay, lost return messages, resets in mid-traffic, link loss, noisy, slow and
  off-frequency link clocks, a link loss behind a paused port, port down around the end of a
  task's last frame and across a link loss, `RXC` stops around a task's last frame, a loss of
  PLL lock, counter checks and the model-check counterexamples. The nine failures
  are `columnar` and the eight `col_*` cases (known issue 2). Every unit testbench passes (9 of 9).
- Every boundary between units is registered at both ends and controlled by credits: the
  link frame buffers to the task manager, the distributor to the eight lane input buffers
  (never refused, because the link credits reserve the space, with an assertion on a write
  into a full buffer), the task manager's descriptor words, open and abort travelling in
  order with the data, the result FIFOs to the stagers, the counters to management, and
  the shared table loader to each lane through a copy of its bus per lane, with a load tag
  that keeps a stale write out of a new load (`runs/2026-12-22-boundaries.md`,
  `runs/2026-12-22-loader-boundary.md`, specification sections Unit boundaries and Table
  loader port). R15: a
  port-down abort that enters the stages in the cycle of the lane's last word, with the
  lane reopened at once from the other link (`r15_abort`). Four outputs still leave their
  unit without a register (known issue 12).
- Every link and RGMII pin is registered in its I/O cell and then in a fabric register, and
  the frame buffer's block RAM writes from its own registers
  (`runs/2026-12-22-io-registers.md`).
- Lane states reach the return pair after any link reset or loss, whenever they were written
  relative to it (`end_loss`, `end_stop`, `release_reset`, and the `link_rx` unit case
  `release_sweep` in each of 32 core cycles around a reset). A return message cut by a link
  reset or a stopped clock is never taken, because the controller takes a message only when
  the next sync word follows it and no held bit can complete that word (`ret_stop`,
  `ret_reset`, `link_rx` unit case `reset_cut` and the cut checks of every decoded message).
- A lane is released, and DONE reported, only once its port has sent every datagram of the
  task whole and stayed up, with `RXC` running, for a guard after it, so a port down or an
  `RXC` stop during that time ends the task ABORTED 18 (`done_staged`, `done_wire`,
  `down_sweep` from 600 ns before to 800 ns after the release in 10 ns steps,
  `reset_staged`, `rxc_last`, `rxc_sweep` from the middle of the last frame to 600 ns after
  it, `runs/2026-12-24-lane-confirmation.md`). A port that goes down also aborts a task that
  a link loss aborted before, so no datagram of a task is sent after one that its port
  dropped (`loss_error`, `loss_drain`, port-down swept from 3 us before to 11 us after the
  loss, `runs/2026-12-24-port-faults-after-loss.md`).
- A disabled port reads down, starts no frame after the one in progress, answers no ARP
  request and counts no transition, and each port loads its station MAC and the card IP
  into copies of its own clocks when it is enabled (`port_disable`, `station`). `ALERT`
  bit 12, `LANE_STATUS`, the lane error count of a port-down abort after the last datagram
  closed and a port whose `RXC` restarts inside a monitor window are covered by
  `alert_error`, `lane_status`, `down_closed` and `rxc_restart`.
- The link receiver matches the specification on reserved header bits, equal eye runs and
  a state request at a new epoch (`link_rx` unit cases `reserved_bits`, `equal_eyes`,
  `epoch_sweep`, each seen to fail on the old RTL).
- Lane rate (R1): 1-, 2- and 3-byte rows at one word per core cycle (400 MB/s); mixed
  shapes at 0.924 word per cycle, 369.6 MB/s (`r1_rate`). Keys and quoting (R14, R16):
  `r14_keys`, `r16_quotes`, `align`, and `r16_rate` at 395.8 MB/s on rows full of doubled
  quotes.
- Both links at full rate (`make tb-rate`, cases described in `runs/2026-12-22-link-rate.md`):
  977.1 MB/s of DATA payload absorbed into four busy lanes with results at 36.7 % of the
  input, and with results above the ports' rate the credits throttle the links to
  472.4 MB/s with all 527 datagrams matching the model.
- Each clock domain can be reset alone by the BMC through `RESET`, held or pulsed: the core
  logic behind management, `clk_tx`, each link (through its ECLK stop and divider
  sequence) and each port, while the SPI port and the register stay out of the reset.
  `reset_core`, `reset_early`, `tx_reset`, `link_reset`, `link_pulse`, `port_reset`,
  `reset_open` and `reset_wire` drive them over SPI in mid-traffic, and `tb_resets` places
  an access to the ports of each domain in the first cycle after its reset.
- Every counter of the register map is 64 bits wide and none wraps within ten years at full
  rate (interface document, counter table); the management testbench carries each one
  across bit 31 and bit 47 (commit 454a69b).
- Egress (R3): 118.7 MB/s of UDP payload per port with full 1,472-byte payloads
  (`r3_egress`). Lane reopened while its last datagram waits (R8): refused until released
  (`r8_reopen`). Aborts within 100 us: every link fault sends its abort
  datagrams within 76 us and every port fault reports ABORTED within 35 us (specification,
  table of abort times measured in the top-level testbench).
- The link protocol is model-checked in Murphi (`make model`, `runs/model-check.md`). The
  reference model is bit-exact for both formats and has 423 unit tests.
- Every unit alone, out of context at grade 8, meets a clock a third above its own on
  seed 1, the closest `text_loader` at 138.31 MHz against 135.01.
- Timing budgets for the link capture, RGMII, the BMC SPI port, MDIO and the flash, with
  their assumed figures marked (`doc/interface.rst`, Timing budgets).
- Sign-off flows: 342 clock crossings, each listed and of its kind, with every quasi-static
  copy loading only under an enable that follows a synchronizer of its own domain (`make
  signoff-crossings`, seen to fail on the card before the port copies and on a planted early
  load); a hold check and a routed crossing-delay check that run on a routed
  card (`make signoff-hold`, `make signoff-delays`, each seen to fail on a bad small
  design); a floorplan script that fails an over-full region (R13); a LUT depth report of
  the synthesized card (`make lut-depth`). Line coverage of `rtl/` over the full list
  is 94.7 % (5,250 of 5,541 lines, `make signoff-coverage`, which fails the run because the
  nine columnar cases fail), the smoke case passes on the
  synthesized netlist, and the four-state run shows 49 probes clean over 192 us of the
  smoke case, with a core hold and a core pulse written to `RESET` after its traffic.
- The whole card with its registered boundaries places and routes at grade 8 and its
  bitstream packs (commit 3ff636f, HeAP placement by wirelength with the block RAMs bound,
  seed 4, 3,209 router2 iterations, 2 h 12 min; `runs/2026-12-22-routed-card-3ff636f.md`).
  On that routed card every judged hold path passes (218, least slack +0.524 ns) and all
  274 timed clock crossings meet their bounds. Timing is not met (known issue 1).
- The LPF is generated from the Trellis database and checked against the pin plan, the clock
  table and the netlist's ports; a planted constraint fault fails CI, as do planted faults in
  four RTL files (`flow/mutants.tsv`).

### Open (known issues)

1. **Grade 8 is not closed.** The routed card of commit 3ff636f (HeAP placement by
   wirelength, seed 4) reaches `clk_core` 58.58 MHz against 100, `clk_tx` 74.28 against 125,
   `link0_sclk` 114.01 and `rxc[0]` 105.25 against 125; `link1_sclk`, `rxc[1]` to `rxc[3]`
   and `clk_ref` pass. Routing is most of every limiting path (15.2 of 17.1 ns on
   `clk_core`), on paths between units (`runs/2026-12-22-routed-card-3ff636f.md`). No later
   netlist has finished routing. On the netlist of a13570a, `make pnr` (HeAP by wirelength,
   seeds 4, 1, 2 and 3) and static timing-driven placements of seeds 4, 1 and 2 were stopped
   unfinished after three to three and a half hours of routing (HeAP seeds 1 and 2 at 22
   and 16 overused wires at their best), and on that of debecb0 the HeAP placement of
   seed 3 after 5,789 iterations with 162 overused wires (fewest 98)
   (`runs/2026-12-23-routes-a13570a.md`, `runs/2026-12-23-congestion-routes.md`). Router2
   settles at a few hundred to a few thousand overused wires and turns there, with the
   overuse spread over lanes, MACs and the centre rather than in one spot. After placement,
   nextpnr's own estimates for the static timing-driven placement of a13570a on seed 4 are
   `clk_core` 113.5 MHz, `clk_tx` 117.1 MHz and `link1_sclk` 123.0 MHz with the other clocks
   passing, and on seeds 1 and 2 `clk_core` 88.4 and 99.9 MHz and `clk_tx` 113.6 and 119.3
   MHz, each with one link SCLK and one RXC below 125 MHz. On the RTL of this commit the
   same placement of seed 4 estimates `clk_core` at 109.7 MHz and `clk_tx` at 100.6 MHz,
   with every other clock passing. HeAP placement by wirelength
   gives 64.9 to 71.5 MHz for `clk_core`. The limit is now that the card does not route,
   more than its logic. Every run still uses `--timing-allow-fail`, and no clock has had
   three routed attempts, so none is yet listed as missed after three. The synthesized card
   reaches 10 LUT levels, where its units alone reach 3 to 9, because ABC maps the whole
   card to the delay of its deepest cone (`runs/2026-12-23-lut-depth.md`).
2. **The columnar format is not filtered.** Every columnar task ends as malformed input with
   code 15, and `columnar` and the eight `col_*` cases fail for this reason. A lane with one
   evaluator bank shared by both front ends was built and measured (R12): 16,422 cells a
   lane (commit 115f819), which would bring the card to about 178 % of the device; the text front end on the
   bank alone brings it to about 130 %. That lane is kept in the history and not in the
   image (`runs/2026-12-22-lane-rework.md`, `runs/2026-12-22-lane-ooc.md`, review rows A3
   and L1 to L8). The named cuts reach about 82.4 %, not the 75 % aim, so the lane needs
   another architecture. The text-only card already takes 202 of the 208 block RAMs, 128 of
   them in the slot tables, so no columnar ring fits beside it either. No third lane
   architecture has been built.
3. **Most units are above the customer's estimate** (the specification's budget section):
   out of context, the text front end takes 2,577 logic cells per lane plus 1,162 for the
   shared loader against 1,900, the predicate checker 2,035 against 1,400, the link
   receiver 2,372 against 1,800, the task manager 3,150 against 2,000 and management 1,909
   against 1,400. The card's block RAMs are at 97 %, against the aim of 80 %.
4. **Grade 7 is not met out of context** by six units on seed 1 (`pred_check`, `lane_fifo`,
   `task_mgr`, `link_rx`, `text_loader` and the MAC's `clk_tx`, `runs/2026-12-21-ooc.md`);
   the second release and prefix matching have not started.
5. **Interface budgets without margin** (`doc/interface.rst`, Timing budgets): MDC runs at
   exactly the clause 22 minimum period of 400 ns, a link pair accepted at the smallest
   training window (12 taps) has no margin against the assumed drift, and the RGMII
   receive margin is unknown because the device's setup and hold for that input were not
   found.
6. **Top-level cases that reach their hazard only approximately:** four model-check cases
   cannot place their event in its exact cycle from the pins; the `task_mgr` unit testbench
   covers the first. `r15_abort` still passes without the rule that releases a lane only
   after its end marker, so the rule is shown at unit level only: the `task_mgr` testbench
   checks at every release report that the task's end marker was written into the lane
   buffer and has left it, and holds the last frame of a port-down-aborted task at the link
   source while the other link's OPEN must be refused. Both checks fail when the release
   does not wait for `eot_done` (commit 14c297d), with a lane model in place of the lane.
7. **Domain resets from `RESET`.** A link reset retrains the link (about 95 us in the
   testbench), so the ABORTED reports of its tasks come 97 to 130 us after the reset while
   their abort datagrams leave within 26 us. An ARP request in the first `RXC` cycle after a
   port reset went unanswered by a margin of one `clk_tx` cycle, and the registered port
   state of the egress work turned that margin into a reply (`tb_resets` failed on the
   merged RTL); the receiver now holds back a request until the port's first good in-band
   status, so the drop no longer races the port-up state. The management reset reaches
   its block as one net, and its routed delay was not measured.
8. **Hold is checked only in part.** nextpnr 0.11.1 analyses hold for ECP5 only within one
   clock and between clocks related through logic (specification, section Hold).
   `make signoff-hold` covers the rest on a routed netlist. On the routed card of 3ff636f it
   judged 218 paths, all passing, and fails on the 18 IDDRX2F gearings, for which no
   installed database gives the CLKDIVF and DCCA delays; it takes the primary clock network
   as balanced. Its reading of block RAMs has flow tests on small designs (the 36-bit
   organization's read and write clocks and the output register), and the card was not
   checked again after the write clock and output register corrections
   (`runs/2026-12-23-hold-block-rams.md`).
9. **The floorplan regions do not route.** `flow/floorplan.py` keeps each packer cluster in
   one region, and HeAP places the card in its regions in about 11 minutes, but router2
   stalled at about 21,000 overused wires on that placement against 4,116 at the same
   iteration with the block RAMs bound alone (`runs/2026-12-22-floorplan-heap.md`). `make
   pnr` therefore binds the block RAMs only (the lanes', the links', the table loader's and
   three of the four MACs' staging RAMs) and places by HeAP.
10. **Planted faults.** M3 (`crc32_step`) is caught by the management testbench, because the
    link receiver no longer uses that module. No rows were drawn for the evaluator bank or
    the reworked columnar front end, because neither is in the image.
11. **Release 1.0 is not made:** no clock is met and the columnar cases fail. From a clean
    clone of debecb0, `make -k model ooc tb-full tb-rate signoff` ran in full (every Murphi
    model and planted protocol fault, every unit out of context, 50 of 59 cases, the three
    rate cases, crossings, four-state run, coverage and the netlist smoke case), but `pnr`,
    `signoff-delays` and `signoff-hold` were not part of it, because no route of that
    netlist had finished (`runs/2026-12-23-full-debecb0.md`). The four-state run writes
    `RESET` after the smoke case's traffic (a hold and release of the core logic, then a
    core pulse) and checks every probe after each reset ends, but resets no other domain,
    and the card runs open loop against the recorded pins after the first reset (commit
    fb31ee7).
12. **Unit outputs without a register.** The result FIFO drives `desc_used` (a Gray decode
    and a subtraction) and `flush_ready` into `pred_check`, and `link_rx` drives
    `link_epoch` and `link_lost` into the task manager, each in the cycle it is computed.
    Registering `desc_used` as it stands would let the drain check release a lane one
    cycle early, so it needs the drain check changed with it (specification, Known
    issues). The read count of the result FIFO and the link counters, which `make
    lut-depth` found leaving as 9-level ripples, are decoded over two stages since commit
    ee441dd (`runs/2026-12-23-lut-depth.md`).
13. **The flash controller is covered at unit level only.** No top-level case writes the
    flash, so `rtl/top/mgmt_flash.sv` has 34.5 % line coverage over the full list (87 of 252
    lines); the management testbench drives its commands.
14. **A return message stretched by a short stop of the link clock can be valid.** A stop
    shorter than about 1.2 us leaves the link domain running, and a controller that samples
    with its own clock sees the message in progress with its last bit repeated. For a
    stretch of 16 bits or more the fields at the next sync word's place come from the
    message itself, and the CRC-8 must then also match. No testbench case can show it,
    because the top-level controller samples on the clock that stops (specification,
    Known issues).
15. **A short stop or a frequency fault of `RXC` at a task's end can leave the task DONE.**
    The release waits for nine `RXC` beats after the task's last frame, so a stopped
    `RXC` holds the lane until stop detection aborts the task. A stop shorter than the
    2 us of stop detection gives the beats again when `RXC` restarts, and an `RXC` off
    frequency gives them throughout, while the window that finds the fault ends up to
    82 us later. A frame that the PHY lost in that time belongs to a task reported DONE
    (specification, Lane release).
16. **The crossing check sees the destination side only.** For a quasi-static value it
    checks that every destination flop loads under an enable that follows a listed
    synchronizer of its domain, not that the source holds still around the load, which rests
    on the BMC's register writes being a transaction apart. Handshake rows (PAUSE and ARP,
    the link payload count, the sent frame length, the result senders' task fields) are
    checked for data pins and sources only, so their hold rests on the RTL
    (`runs/2026-12-24-quasi-static-crossings.md`).
