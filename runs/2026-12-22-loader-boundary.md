# Table loader behind the lane stages

On commit b00baa8 the text table loader was the last unit boundary without stages. Its
output register drove one bus into all eight lanes, and each lane's open, abort and live
flag went straight from the lane into the loader's round-robin pick, cancel and descriptor
gate. The synthesized netlist was worse than the RTL suggests: the lanes' bus registers
without a reset (table address and data, settings, slot fields) had the same inputs in
every lane, so synthesis merged them into one set, kept under lane 7's names. Each bit of
that table data register drove the write data of all 128 slot-table block RAMs across the
device, and the other lanes kept only their strobe registers. In the netlist of b00baa8
the net `g_lane[0].lane.text_front_end.tab_data` is driven by
`g_lane[7].lane.text_front_end.tab_data_TRELLIS_FF_Q` and has 128 DP16KD loads. On
fceec0b each lane's register drives its own 16.

## Change

Commits 3641a7f and fceec0b give the loader port the same shape as the other boundaries
(specification, section Table loader port):

- The loader's output register feeds one copy of the bus per lane through `LANE_STAGES`
  `route_stages` registers, and `text_fe` registers its copy on entry. Each copy carries the
  lane's own select bit.
- `text_fe` registers the lane's open, abort and load tag on the way out and passes its
  `task_live` register as the live flag. The four bits return in one `route_stages`
  instance per lane and are registered again on entry to the loader.
- A load tag, toggled by the lane at every open and sent by the loader with every item,
  and a gate on the lane's running load, drop items that are still in the stages after an
  abort or a restart. Without them, items of a load that a second open restarted land in
  the new load's tables.

Every load takes 2S + 2 cycles more, 4 with one stage, so the base of the load table is
8 + 2S cycles (10) and the longest load 986 cycles. Because each copy is reset by its
lane's own reset copy, the copies and the lanes' bus registers are no longer merged.

The first version read the tag at the pick, `load_tag[pick]`, which put the round-robin
pick into the tag's path and cost the loader its margin out of context:

    Info: Max frequency for clock 'clk': 123.18 MHz (FAIL at 135.01 MHz)
    Info:    routing  0.59  7.82 Net lane_tag_TRELLIS_FF_DI_Q_LUT4_B_Z[3] (68,62) -> (69,60)
    Info:      setup  0.00  8.12 Source cur_tag_TRELLIS_FF_Q.DI

Commit fceec0b reads the tag of the current lane a cycle after the pick. The limit is now
the entry register of the lane's open through the cancel into a table result register
(7.23 ns), a path that was an unconstrained input before.

## Units alone

`python3 flow/ooc.py --out build/ooc --jobs 1 text_loader text_fe`, grade 8, seed 1,
target 135 MHz. Before: commit b00baa8. After: commit fceec0b for `text_loader` and
3641a7f for `text_fe`, whose source fceec0b leaves unchanged. `qf_lane` is not in
`flow/ooc_units.csv` and was not run alone.

| Unit | Cells before | Cells after | FF before | FF after | MHz before | MHz after |
|---|---|---|---|---|---|---|
| text_loader | 1,158 | 1,162 | 855 | 890 | 136.05 | 138.31 |
| text_fe | 2,601 | 2,577 | 1,943 | 1,946 | 172.03 | 159.26 |

The `text_fe` limit is the slot comparator after the table read in both runs, so its drop
is placement, not the new gate.

## Card

`make synth` and `make pack` of the card, one Yosys run at a time. Before is b00baa8,
synthesized from a clean export of that commit, after is fceec0b.

    Info: 	          TRELLIS_FF:   48017/  83640    57%
    Info: 	        TRELLIS_COMB:   58445/  83640    69%

| | b00baa8 | fceec0b |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 58,383 | 58,445 |
| Flip-flops | 46,866 | 48,017 |
| Distributed RAM (TRELLIS_RAMW) | 516 | 516 |
| Block RAM (DP16KD) | 202 | 202 |

The 1,151 added flip-flops are the eight copies (at most 80 each, because the other 29
bits of the bus are constant or unread), the lanes' bus registers that are no longer
merged (about 59 in each of lanes 1 to 7), and the request registers, their stages and the
tag. Both packs count 202 block RAMs (23 in each lane, 4 in the loader, 8 in the MACs, 2
in each link and 2 in management). The figure of 206 used for earlier commits was not
reproduced on b00baa8.

## Tests

On the RTL of fceec0b, which the later commits leave unchanged:

- `make lint`, `tb/unit/run.sh` (9 of 9 units), `tb/top/run.sh smoke` (6 of 6) and
  `make lpf-check` passed.
- `TB_PARALLEL=2 tb/top/run.sh full r15_abort r8_reopen link_loss port_down reset_core
  late_frames table_events r1_rate inflight` passed 9 of 9. The same list with `smoke`
  passed 10 of 10 on a copy of the RTL with `LANE_STAGES` set to 2.
- The whole list (`TB_PARALLEL=2 tb/top/run.sh full`) passed 50 of 59 cases, the count
  recorded for 88d88e1. `columnar` and the eight `col_*` cases fail because the columnar
  front end is not in the image.
- The smoke case passed on the synthesized netlist (`make signoff-netlist`, 797 s), and
  the four-state run of the card (`flow/signoff/xprop.sh`) passed with 965,899 pin changes
  replayed over 152.0 us and 48 probes clean. Its probes do not include the new registers.

The `text_fe` testbench now runs through one stage in each direction and checks the new
bound. On the final testbench it passes 200 tasks of seed 1 with and without the second
lane, 60 tasks of seed 2 in Icarus, and 100 tasks of seed 3 in both modes with two and
with four stages. On the RTL of 3641a7f with the old base of 6 cycles, 149 of 247 tasks
failed the bound, each by exactly 4 cycles.

The testbench also restarts about one load in twenty a few cycles before it would end,
and fails a task whose input is taken while the loader is still loading the lane. With
the tag taken out of the lane's gate (on a copy), seed 1 stops on a block RAM port
collision from a stale entry of the first load. With the gate reduced to the select bit it
stops the same way, and with input taken during the load every task fails the new check.

Not run: place and route of the card (so no routed timing for the change), grade 7 out
of context and the crossing check. The change adds no clock crossing.
