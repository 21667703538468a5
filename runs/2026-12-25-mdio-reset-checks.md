# MDIO read data after a management reset

With the reset of `read_data` removed from `rtl/top/mgmt_mdio.sv`, every check of `make test`
on commit 69dcfea passed. `MDIO_DATA` (0x0031) has reset value 0, and the management block
takes its own reset at power-on and at a loss of PLL lock. Flip-flops start at 0 in the
two-state simulators here, and no testbench reset the management block after an MDIO read
of non-zero data, so the missing reset never showed.

Two checks were added, both written from the interface document. `tb_mgmt` now resets the
management block after its MDIO reads, requires `MDIO_CMD` and `MDIO_DATA` to read 0, and
reads once more. The top-level case `relock` (smoke and full lists) ends with `clk_ref`
stopped for 2 us, so the PLL loses lock. After the relock `ID`, `MDIO_CMD`, `MDIO_DATA` and
`FLASH_ADDR` are read, an MDIO read must return its data, and both links and every port must
come back up. The fault is planted as M5 of `flow/mutants.tsv` with the new runner operator
`drop_assign`, and the management testbench catches it in CI.

| Run | Unchanged RTL | With the fault |
|---|---|---|
| `tb/unit/mgmt/run.sh` | 14 of 14 pass | seed1 and seed2 fail |
| `tb/top/run.sh smoke relock` | pass | fails |
| `flow/mutants.py run flow/mutants.tsv M5` | | caught (exit 1), 2 min 39 s |

    ERROR 13590469000: MDIO_DATA after a management reset: register 0x0031 reads 0x0000031f, expected 0x00000000
    ERROR 459.040 us: bmc: MDIO_DATA reads 00007961 after the management reset, 0 expected

On the unchanged RTL, `relock` gives these lines:

    420.240 us: clk_ref stopped for 2.0 us
    443.360 us: probe: rst_mgmt from 420.320 to 423.580 us
    469.600 us: bmc: MDIO_CMD, MDIO_DATA and FLASH_ADDR read 0 after the management reset
    546.480 us: bmc: STATUS reads 000000f3 124.2 us after the clk_ref restart, both links up in a new epoch

The full list on commit ddc0fb3, whose RTL is that of 77d7306, passes 70 of its 79 cases.
The nine misses are `columnar` and the eight `col_*` cases, as before. A 1 ns stop of
`clk_ref`, which misses every clock edge, fails `relock` with five errors, so a stop that
never reaches the management reset cannot pass.

The simulation PLL model also drops lock on one irregular reference period, so the case
does not tell a stop of two missed cycles from a shorter one. The four-state netlist run,
coverage, the netlist smoke case and place and route were not rerun, because no RTL changed.
