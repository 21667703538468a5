# Block RAMs in the hold check

Commit d9bfa89 made the hold check take the read word of a 36-bit block RAM from the
read clock (CLKB) on both DOA and DOB, after the routed card of 3ff636f had shown 96 read
paths of the link frame buffers that the check could not judge. That fix had no flow
test. Two small designs, synthesized, placed and routed at grade 8 on seed 1 as the other
hold flow tests are, now exercise the check's reading of block RAMs, and each was run on
the check before and after the correction that it covers.

`hold_ram36` (`tests/cases/hold_ram36.v`) is a 512 × 36 RAM written on `clk_write` and
read on `clk_read`, two clock pins of different sources. The read word goes into
registers on a clock two LUTs behind `clk_read`, so every read path has launch and
capture clocks on different nets and must be judged. With the RAM listed as a crossing,
as the frame buffers are on the card (the `mem:read` rows of the crossing table), the
check before d9bfa89 took the 18 DOA paths from the write clock:

    hold check: 55 endpoints examined, 18 paths judged, 18 paths into listed crossings, 0 IDDRX2F gearings
      cannot judge mem.0.0 ($glbnet$clk_write$TRELLIS_IO_IN) -> held_TRELLIS_FF_Q_9.M ($glbnet$late): clocks of different sources and no listed crossing
    HOLD FAIL (18 problems)

The same design showed that the write side of the 36-bit organization was still read as
in the narrower ones. The upper half of the write word enters on DIB, which the check
took at CLKB. On the card these pins were hidden, because the frame buffer's RAM is a
listed crossing destination and every path into it counts as asynchronous. Without
that listing the check of d9bfa89 failed on 18 write paths:

      cannot judge write_word_TRELLIS_FF_Q_5 ($glbnet$clk_write$TRELLIS_IO_IN) -> mem.0.0.DIB0 ($glbnet$clk_read$TRELLIS_IO_IN): clocks of different sources and no listed crossing
    HOLD FAIL (18 problems)

Commit c59afa1 takes DIB at CLKA in the 36-bit organization, as `crossings.py` already
did. The DIB hold time of the database, given against CLKB only, is kept.

The synthesized card has 128 block RAMs with REGMODE OUTREG on both ports (the slot
tables, which instantiate DP16KD). The check took every clock-to-output from the NOREG
figures (4.07 ns on DOA, 4.25 ns on DOB at grade 8) where the output register gives
0.70 and 0.68 ns, so it overstated the hold slack of such a read by 3.4 to 3.6 ns.
`hold_ram_outreg` (`tests/cases/hold_ram_outreg.v`) reads an 18-bit RAM through its
output register into registers four LUTs behind the RAM's clock. Commit 642fd57 takes
the figure of the cell's own REGMODE.

    VIOLATED   -1.104 ns  ram ($glbnet$clk$TRELLIS_IO_IN) -> held_TRELLIS_FF_Q_1.M ($glbnet$late[3])
               edge 0.000 + launch clock 2.859 + data 1.163 - capture clock 4.894 - hold 0.232
    HOLD FAIL (18 problems)

## Results

| Design | d9bfa89^ | d9bfa89 | c59afa1 | 642fd57 |
|---|---|---|---|---|
| `hold_ram36`, RAM listed as a crossing | fails, 18 DOA paths unjudged | passes, 36 paths, +3.147 ns | passes | passes |
| `hold_ram36`, no crossing list | fails, 36 paths unjudged | fails, 18 DIB paths unjudged | passes, 36 paths, +3.147 ns | passes |
| `hold_ram_outreg` | passes in error, +2.463 ns | passes in error | passes in error | fails, −1.104 ns |

The three flow tests were run, in a temporary copy of the checkout, on the check of each
commit in the table. Each fails on every commit before the correction that it covers and
passes from that commit on:

| Flow test | d9bfa89^ | d9bfa89 | c59afa1 | 642fd57 |
|---|---|---|---|---|
| `test_hold_times_the_36_bit_read_word_from_the_read_clock` | fails | passes | passes | passes |
| `test_hold_takes_the_36_bit_write_word_at_the_write_clock` | fails | fails | passes | passes |
| `test_hold_fails_on_a_block_ram_output_register_behind_a_late_clock` | fails | fails | fails | passes |

The three take about 7 s together.

## Not checked

The card was not checked again after c59afa1 and 642fd57, so its 218 judged paths and
least slack of +0.524 ns are those of the check of d9bfa89. In the synthesized netlist of
this commit's RTL (that of 51e45da), a trace forward from the outputs of the 128 OUTREG
RAMs through logic reaches 1,280 flip-flops, every one clocked by the RAM's own clock
net. The check leaves such paths to nextpnr, so the REGMODE correction should not change
the card's judged paths. That was read from the netlist and not from a run of the check.
The DIB hold time against CLKA is not in the installed database.

A RAM whose REGMODE has no figure now fails as unjudged instead of taking zero, but that
branch was never reached. With REGMODE_B set to a bad value in the routed netlist,
nextpnr stopped while loading it (`ERROR: DP16KD ram has invalid REGMODE_B configuration
'BOGUS'`). The test designs use the 36-bit organization only without the output
register, and the output register only on port B of an 18-bit RAM.
