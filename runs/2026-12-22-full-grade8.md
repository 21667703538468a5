# Full-size place and route at grade 8: the first completed runs

Two runs of the whole card routed completely at speed grade 8. Neither meets its clocks:
grade 8 is not closed.

## Commands

Run A, commit cff22ee (the netlist of `make synth`), from `make pnr SEEDS="1 2 3 4 5 6"`,
which runs `flow/pnr.py` and so

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/qf_card_top.pnr.json
      --lpf constraints/qf_card.lpf --seed N --placer static --router router2
      --router2-alt-weights --pre-place flow/ebr_plan.py --timing-allow-fail --no-tmdriv
      --report report.json --detailed-timing-report --placed-svg placed.svg --textcfg design.config

Seed 4 routed. Seeds 1, 2, 3, 5 and 6 were stopped by hand after about 2 h 40 min, still
at 119 to 328 overused wires (iterations 1,786 to 4,840), so the run's summary lists them
as not met. `flow/pnr.py` packs only the first seed of its list, which was seed 1; seed 4
was packed with the same command, `ecppack --compress design.config qf_card.bit` (1,780,823
bytes). Nine nextpnr processes shared the 15 cores.

Run B, commit 2c34c11 (its own `make synth`), placed and routed by the `flow/pnr.py` of
cff22ee with `--seeds 4`: the same options and the same block RAM binding, which names
the same cells in both netlists. It routed and packed (1,791,177 bytes). An earlier run of
the same netlist, seed and options, started by hand on another machine with an extra
`--pre-route` script that only wrote the placement to a file, gave the same convergence
iteration and the same frequencies to the hundredth of a MHz.

## Results

| | Run A: cff22ee, seed 4 | Run B: 2c34c11, seed 4 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 57,257 / 83,640 (68 %) | 57,238 / 83,640 (68 %) |
| Flip-flops | 42,754 (51 %) | 42,794 (51 %) |
| Block RAM (DP16KD) | 206 / 208 | 206 / 208 |
| Distributed RAM (TRELLIS_RAMW) | 408 | 408 |
| I/O | 82 / 365 | 82 / 365 |
| router2 overused wires reach 0 | iteration 3,649 | iteration 2,517 |
| router2 time (from the log) | 3,365 s | 6,338 s |
| Wall time, synthesis excluded | about 2 h 36 min | about 1 h 53 min |

Routed maximum frequency (nextpnr's timing report; target in brackets, all in MHz):

| Clock | Run A | Run B |
|---|---|---|
| `clk_core` (100) | 57.94 FAIL | 53.47 FAIL |
| `clk_tx` (125) | 79.70 FAIL | 81.86 FAIL |
| `link0_sclk` (125) | 92.42 FAIL | 91.73 FAIL |
| `link1_sclk` (125) | 92.62 FAIL | 92.58 FAIL |
| `rxc[0]` (125) | 103.17 FAIL | 121.04 FAIL |
| `rxc[1]` (125) | 113.64 FAIL | 96.31 FAIL |
| `rxc[2]` (125) | 150.15 PASS | 111.30 FAIL |
| `rxc[3]` (125) | 138.52 PASS | 129.12 PASS |
| `clk_ref` (25) | 149.43 PASS | 112.51 PASS |

The placer's estimates for run A were 54.95 MHz on `clk_core` and 71.54 MHz on `clk_tx`.
nextpnr reports no hold analysis for ECP5; hold was not checked. The routed crossing
delays (`make signoff-delays`) were not run on these results.

Placement of run A: `2026-12-22-full-grade8-cff22ee-seed4.png`; of run B:
`2026-12-22-full-grade8-2c34c11-seed4.png`.

## What limited timing

Read from the critical paths of `report.json`.

Run A:
- `clk_core`, 17.26 ns: from the write pointer of lane 0's input buffer through the
  distributor's ready logic to the clock enable of the task manager's head register
  (`tasks.head_data[1]`), 2.02 ns of logic and 15.24 ns of routing over ten nets, the
  largest 4.11 ns. This is the pop across eight lanes that also limited the six-lane copy.
- `clk_tx`, 12.55 ns: from lane 1's result FIFO block RAM in lane 0's predicate checker
  region (x 118, y 82) to the stager's lane word register, with a 6.21 ns net to (47, 43);
  4.80 ns of logic. The result FIFOs sit with their lanes, far from the stager.
- `link0_sclk`, 10.82 ns: the frame buffer's write fire to the block RAM address, a
  5.30 ns net from (58, 36) to (96, 70); `link1_sclk`, 10.80 ns, from the retrain request
  through `train_start` (3.00 ns net) into the frame buffer write.
- `rxc[0]` and `rxc[1]`: the first receive register at the pins to the FCS and pause
  logic, nets of 6.17 ns and 5.02 ns from the I/O row to logic placed 10 to 40 tiles
  inside.

Run B:
- `clk_core`: the core reset net, 18.02 ns of routing from the reset synchronizer at
  (119, 8) to the reset of lane 7's predicate checker at (37, 93), 0.68 ns of logic. The
  reset of `clk_core` drove 14,111 flip-flop resets from one register.
- `clk_tx`: the TX reset net, 11.53 ns to lane 3's result FIFO synchronizer.
- `link0_sclk`: the frame buffer write path, 1.48 ns of logic and 9.43 ns of routing over
  four nets; `rxc[1]`: a 5.70 ns net from (45, 3) to (85, 15) in the receive path.

In both runs routing is 80 to 90 % of the limiting paths: the card is placed by wirelength
(`--no-tmdriv`), because timing-driven placement left about a third more overused wires
(`runs/2026-12-22-routing.md`). The next steps are registered copies of the domain resets
near their loads, a register stage between the distributor's lane ready signals and the
task manager, the result FIFO read ports near the stager, and timing-driven placement once
the card routes with margin.
