# Full-size runs on 2188ecf

The RTL of commit 2188ecf carries the repairs of the return path (lane states queued again
after every link reset, CRC-8 from 0xFF, return sync word 0xA53C, a message taken only when
the next sync word follows it), the lane release on confirmed sending, the port enable
with its MAC and IP copies, `LANE_STATUS`, `ALERT` bit 12, the lane error count and the
clock monitor's hold over a stop. These runs were made in one checkout, side by side:
`tb/top/run.sh full`, `make tb-rate`, `make -k signoff` (with `COVERAGE_PARALLEL=4`),
`flow/ooc.py` for every unit and `make pack`. `make model`, `make pnr`, `signoff-delays` and
`signoff-hold` were not run, and no route of this RTL exists. `make -k signoff` ended with
code 2 because the coverage target fails while the columnar cases fail.

| Run | Result |
|---|---|
| Full list | 65 of 74 cases pass; `columnar` and the eight `col_*` cases fail (known issue 2) |
| Rate cases | `rate_half`, `rate_over` and `rate_skew` pass |
| Units alone, grade 8, seed 1 | every unit meets a third above its clock |
| Pack | 60,592 LUT4s (72 %), 52,615 flip-flops, 202 of 208 DP16KD |
| Crossings | 338, all listed and of their kind |
| Four-state run | 49 probes clean over 192 us of the smoke case |
| Coverage | 94.7 % of the lines of `rtl/` (5,234 of 5,525), which the target fails because nine cases fail; `mgmt_flash.sv` 34.5 % |
| Netlist smoke | the smoke case passes on the synthesized netlist |

    both links: 977.1 MB/s of DATA payload from 285.3 to 1527.2 us, ports 358.3 MB/s of UDP payload (36.7 %)
    both links: 472.4 MB/s of DATA payload from 209.8 to 1482.3 us, ports 477.2 MB/s of UDP payload (101.0 %)
    1945.640 us: 527 frames checked, 527 datagrams expected

Out of context, from `build/ooc/summary.txt`:

| Unit | Clock, MHz achieved against target |
|---|---|
| `text_fe` | `clk` 159.26 / 135.01 |
| `pred_check` | `clk_core` 147.17 / 135.01, `clk_tx` 191.83 / 166.00 |
| `lane_fifo` | `clk` 158.58 / 135.01 |
| `task_mgr` | `clk` 152.39 / 135.01 |
| `link_rx` | `clk_core` 155.88 / 135.01, `sclk` 191.94 / 166.00 |
| `udp_mac_top` | `clk_core` 251.19, `clk_tx` 186.64 / 166.00, `eth_rxc` 242.13 to 253.55 / 166.00 |
| `mgmt` | `clk_core` 179.92 / 135.01, `clk_ref` 304.60 / 33.30 |
| `text_loader` | `clk` 138.31 / 135.01 |
| `result_send` | `clk_tx` 281.85 / 166.00 |

The abort times of the full list are in the specification's table of measured abort times.
Against the full list of commit 1dfa067 (62 of 74, the release then at staging) they are
unchanged. On 1dfa067 `done_staged`, `done_wire` and `down_sweep` failed with a datagram
lost on the wire after its lane had been released; they pass here.

`end_stop` failed twice while the return path was repaired. First a message whose next sync
word was completed by the 0 that a link reset leaves on the pair was taken in the reset
(0x5AC3 ends in 0), which the sync word 0xA53C ends. Then the controller model opened a
lane's next task just before the stop timed on its predecessor's END, and the stop cut
that OPEN. The model now holds such an OPEN until the stop has happened.
