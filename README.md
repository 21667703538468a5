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
| `rtl/common` | Clock-crossing cells, dual-clock FIFO, CRC-32 step |
| `rtl/link` | `link_rx`: training, alignment, framing, CRC, go-back-N, return pair |
| `rtl/core` | `task_mgr` (distributor), `lane_fifo`, `link_monitor` |
| `rtl/lane` | `qf_lane`: `text_fe`, `col_fe`, `pred_check` |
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
| `pytest` | Reference model unit tests, LPF checker tests |
| `unit` | Every unit testbench (`tb/unit/run.sh`) |
| `tb-smoke` | Top-level testbench, smoke list, against the reference model |
| `synth` | `synth_ecp5` of the whole design, rejecting latches and non-primitive cells |
| `lpf-check` | The LPF against the pin plan, the clock table and the netlist's ports |
| `pack` | nextpnr pack for the LFE5U-85F CABGA381 |
| `mutants` | Each planted fault in `flow/mutants.tsv` must be caught by its check |

Outside CI:

    make model    # Murphi model check of the link protocol (installs rumur)
    make ooc      # each unit alone, out of context, a third above its clock
    make pnr      # synthesis, place and route on four seeds side by side, bitstream
    make signoff  # netlist smoke test, four-state run, coverage, clock crossings
    make full     # all of the above with the full testbench list

`build/` holds every generated file. A stage reruns when the content of its inputs changes.
On a clean clone of commit 082ad92 with an empty HOME, `.ci/run` passed all nine checks in
14 min 32 s on this machine; synthesis of the whole card takes most of it.

## Status

Figures name the run that made them; `runs/` keeps the records. The figures below come from
commits 585ddbf (full-size run), 4f38b6e (units alone) and 082ad92 (testbench, CI and
sign-off flows).

### Met

- The main path runs end to end at full width: both links, the task manager, eight lanes
  with the text front end and the predicate checker, four MACs and management, under the
  self-checking top-level testbench against the reference model (`tb/top`). The full list
  passes 32 of 33 cases on 082ad92, with drifting link clocks, per-pair skew, CRC errors with
  replay, lost return messages, resets in mid-traffic, link loss, port down and the
  model-check counterexamples; the one failure is `columnar` (issue 2 below).
- Lane rate (R1): 1-, 2- and 3-byte rows at one word per core cycle (400 MB/s) with no
  refused cycle; mixed shapes at 366 MB/s (case `r1_rate`).
- Egress (R3): 118.5 MB/s of UDP payload per port with full 1,472-byte payloads (`r3_egress`).
- Lane reopened while its last datagram waits (R8): refused until released (`r8_reopen`).
- Aborts within 100 us: link loss 17.8 and 25.9 us, port down 34.7 and 37.8 us (`link_loss`,
  `port_down`, `rxc_stop`).
- The link protocol is model-checked in Murphi (`make model`, `runs/model-check.md`), and its
  findings are in the RTL and the testbench.
- The reference model is bit-exact for both formats and has 304 unit tests.
- Every unit alone, out of context at grade 8, meets a clock a third above its own
  (`runs/2026-12-21-ooc.md`).
- The LPF is generated from the Trellis database and checked against the pin plan, the clock
  table and the netlist's ports; a planted constraint fault fails CI, as do planted faults in
  three RTL files (`flow/mutants.tsv`).
- The card fits the device: 74,244 of 83,640 logic cells and 202 of 208 block RAMs.
- Sign-off flows (`runs/2026-12-21-signoff.md`): every one of 261 clock crossings is listed
  and synchronized; the four-state run shows no unknown control signal after reset.

### Open (known issues)

1. **Grade 8 is not closed.** The first full-size run (`runs/2026-12-21-full-grade8.md`)
   places on four seeds, but the placer estimates `clk_core` at 59 to 64 MHz against 100,
   and routing did not converge in the session, so there is no routed clock figure, hold
   check, routed crossing delay or bitstream yet. The card must come down well below 80 % of
   the logic cells, and the buses between shared units and the eight lanes need register
   stages at the lanes.
2. **The columnar front end is not in the image.** `col_fe` exists and matches the model on
   its unit testbench, but at 7,357 cells and 5 block RAMs per lane it does not fit beside the
   text front end. A columnar task ends as malformed input with code 15; the case `columnar`
   fails for this reason and stays listed.
3. **The smoke case fails on the synthesized netlist** (`make signoff-netlist`): a lane's
   OPEN is acknowledged but its lane report stays IDLE. It passes on the RTL. The cause is
   not found; LUT-RAM tables on the lane-report path are the first suspect.
4. **Every lane unit is above the customer's estimate** (the specification's budget
   section): text front end 3,742 cells per lane plus 1,679 for the shared loader against
   1,900, predicate checker 2,440 against 1,400.
5. **Grade 7 is not met out of context** by six units; the second release and prefix
   matching have not started.
6. **Counters:** link payload bytes (0x0102), distributor discards (0x010A) and port
   transitions to down (0x014A) read 0; FCS errors and ARP drops are counted but have no
   address; port counters are 32 or 48 bits and wrap.
7. **Coverage** was last measured on an earlier image (91.2 % of lines over 31 cases), when
   five cases failed; it has not been rerun on 082ad92.
8. **Top-level cases that reach their hazard only approximately:** four model-check cases
   (reset with an OPEN in the frame buffer, a frame in the distributor when its lane ends,
   exact units of flushed frames, credit events on one table entry) cannot place the event in
   its exact cycle from the pins; the `task_mgr` unit testbench covers the first.
9. **The RGMII receive timing budget** rests on assumed PHY figures; no data sheet was read.
10. **No soft-reset register:** the reset cases force the domain resets from the testbench.
