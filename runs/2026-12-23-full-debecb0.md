# Full-size runs from a clean clone of debecb0

`make -k model ooc tb-full tb-rate signoff` ran on a fresh clone of commit debecb0 (RTL of
51e45da) with an empty `build/`, beside the place and route runs of
`2026-12-23-congestion-routes.md`. It is the body of `make full` without `pnr`,
`signoff-delays` and `signoff-hold`, which need a routed card, and none of this netlist's
routes had finished when the run was made. Make ended with code 2, from the two targets
below that fail on the columnar cases.

| Target | Result |
|---|---|
| `model` | The seven Murphi models pass (26 to 145 s each) and the thirteen planted protocol faults are each caught |
| `ooc` | Every unit meets a third above its clock at grade 8, seed 1 (`text_loader` the closest, 138.31 MHz against 135.01) |
| `tb-full` | 50 of 59 cases pass; `columnar` and the eight `col_*` cases fail (known issue 2) |
| `tb-rate` | `rate_half`, `rate_over` and `rate_skew` pass |
| `signoff-crossings` | 320 crossings, all listed and of their kind |
| `signoff-xprop` | 49 probes clean over 192 us of the smoke case |
| `signoff-coverage` | 94.1 % of the lines of `rtl/` (5,040 of 5,355), which the target fails because nine cases fail |
| `signoff-netlist` | The smoke case passes on the synthesized netlist |

The rate cases give the same figures as on 7ef7fb5 (`2026-12-22-link-rate.md`):

    both links: 977.1 MB/s of DATA payload from 285.3 to 1527.2 us, ports 358.3 MB/s of UDP payload (36.7 %)
    both links: 472.4 MB/s of DATA payload from 209.7 to 1482.2 us, ports 477.2 MB/s of UDP payload (101.0 %)

The coverage of `rtl/top/mgmt_flash.sv` is 33.1 % (82 of 248 lines), because no top-level
case writes the flash. The flash controller runs in the management unit testbench only.
The six files of the columnar front end are excluded, with that reason in
`flow/signoff/coverage_exclusions.csv`.
