# LUT depth of the synthesized card

Yosys maps the whole flattened card in one ABC9 run (`synth_ecp5 -nowidelut`, which calls
`abc9 -maxlut 4 -W 300`). ABC maps for the least delay of the deepest cone in the netlist and
then recovers area on every other cone up to that same delay. A cone that needs six or seven
LUT levels alone is then given nine to eleven in the card, and the deepest cones of the card
set the depth of everything else.

`flow/lut_depth.py` (`make lut-depth`) reads the Yosys netlist before nextpnr and counts,
for every register, block RAM and LUT RAM write input, the LUT4 levels on the deepest path
from a register, block RAM, I/O cell or primary input. A CCU2C chain counts one level where a
path enters it and 1/8 of a level for each further carry cell. That is close to the ratio of
the carry and LUT delays that `flow/place_paths.py` uses (0.06 and 0.45 ns). The report of
the card takes about 5 s. The figures below come from the script as of commit 3c722a1.

The card was synthesized twice with `flow/synth.tcl` (about six minutes each):
on the RTL of 43b1a38, and on that of a13570a, which differs only in the MAC header shift
register of `rtl/eth/udp_mac.sv`. The ABC runs ended at:

    43b1a38  ABC: A:  Del = 5422.00.  Ar =   50158.0.  Edge =   163593.  Cut =  1263738.
             ABC: Mapping (K=4)  :  lut =  49789  edge =  161487  lev =   10 (0.54)  levB =   28
    a13570a  ABC: A:  Del = 5521.00.  Ar =   50779.0.  Edge =   165087.  Cut =  1264654.
             ABC: Mapping (K=4)  :  lut =  50371  edge =  162977  lev =   11 (0.55)  levB =   28

## The two syntheses

| RTL | LUT4 | Deepest | End points at 7 or more | On `clk_core` | On `clk_tx` | Deepest in `text_tables` |
|---|---|---|---|---|---|---|
| 43b1a38 | 50,178 | 10 | 1,847 | 1,824 | 7 | 9 |
| a13570a | 50,762 | 11 | 2,021 | 2,003 | 2 | 11 |

The MAC change took five of the seven `clk_tx` end points at 7 levels below 7. It also
moved cones of `clk_core` that it does not touch: the text loader's digit search went from
8.125 to 11 levels and 179 more `clk_core` end points reached 7 or more. The rest of this record
is of a13570a unless it says otherwise.

## Units alone and in the card

Each unit was also synthesized alone with the Yosys commands that `flow/ooc.py` writes,
run by hand and without its place and route. The inputs of a unit alone are primary inputs
at level 0. Nearly every unit boundary of the card is registered, so the two depths compare
the same cones (two exceptions are given below). In each of the twelve runs, the two cards
and ten units, the deepest whole level of the report equals the `lev` that ABC prints.

| Unit | Alone: deepest | Alone: ABC `Del` | Instance in the card | Card of 43b1a38 | Card of a13570a |
|---|---|---|---|---|---|
| `text_loader` | 9.125 | 4,609 | `text_tables` | 9 | 11 |
| `link_rx` | 7 | 3,593 | `link0_rx`, `link1_rx` | 8, 9 | 8, 9 |
| `task_mgr` | 7 | 3,593 | `tasks` | 9 | 9 |
| `pred_check` | 7.375 | 3,484 | `g_lane[*].lane.predicate_checker` | 9 | 9 |
| `text_fe` | 7 | 3,360 | `g_lane[*].lane.text_front_end` | 10 | 10 |
| `mgmt` | 6 | 3,152 | `management` | 9 | 9 |
| `udp_mac_top` | 5 on both | 2,478, then 2,344 | `ports` | 7 | 7 |
| `result_send` | 4 | 1,923 | `g_result_port[*]` | 6 | 6 |
| `lane_fifo` | 3 | 1,799 | `g_lane[*].lane.input_buffer` | 6 | 6 |
| whole card | | | | 10 (`Del` 5,422) | 11 (`Del` 5,521) |

Only `udp_mac_top` differs between the two RTL versions, so the other units alone were
synthesized once. Every unit except the text loader gains one to three levels in the card,
and the text loader gains two on a13570a. The card's ABC delay is above that of every unit alone (4,609 at most), so
the cone that paces the card's mapping exists only in the card or is mapped deeper there.
The level count does not pick it out, because ABC's delay also counts pin, carry and wire
delays.

## Distribution

End points at each whole level (a depth of 9.875 counts as 9):

| Level | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 43b1a38 | 74,999 | 13,322 | 9,481 | 6,481 | 6,474 | 3,778 | 2,391 | 963 | 417 | 465 | 2 | 0 |
| a13570a | 74,431 | 13,554 | 10,444 | 6,401 | 6,602 | 3,720 | 2,352 | 1,168 | 383 | 466 | 3 | 1 |

By clock domain from 7 levels up (no other clock has an end point at 7 or more):

| Domain | 7 | 8 | 9 | 10 | 11 | End points | Deepest |
|---|---|---|---|---|---|---|---|
| `clk_core` | 1,154 | 381 | 464 | 3 | 1 | 91,103 | 11 |
| `link1_sclk` | 0 | 1 | 2 | 0 | 0 | 4,012 | 9 |
| `link0_sclk` | 12 | 1 | 0 | 0 | 0 | 4,012 | 8 |
| `clk_tx` | 2 | 0 | 0 | 0 | 0 | 15,898 | 7 |

By unit, summed over the copies of a unit:

| Unit | 7 | 8 | 9 | 10 | 11 | Deepest |
|---|---|---|---|---|---|---|
| `text_tables` | 14 | 23 | 44 | 0 | 1 | 11 |
| `g_lane[*].lane.text_front_end` | 422 | 113 | 206 | 3 | 0 | 10 |
| `g_lane[*].lane.predicate_checker` | 487 | 189 | 172 | 0 | 0 | 9 |
| `tasks` | 186 | 44 | 25 | 0 | 0 | 9 |
| `management` | 29 | 4 | 5 | 0 | 0 | 9 |
| `top` | 9 | 4 | 2 | 0 | 0 | 9 |
| `g_link_tap[*]` | 2 | 4 | 10 | 0 | 0 | 9 |
| `link1_rx` | 1 | 1 | 2 | 0 | 0 | 9 |
| `link0_rx` | 12 | 1 | 0 | 0 | 0 | 8 |
| `g_lane[*].lane` (the lane's own cells) | 4 | 0 | 0 | 0 | 0 | 7 |
| `ports.g_port[*].mac` | 2 | 0 | 0 | 0 | 0 | 7 |

## The ten deepest cones

The report groups end points into cones by the RTL name of the register that starts their
deepest path, with generate indices folded, and lists each cone by its deepest end point.
These are its first ten entries. All ten are on `clk_core`, and none is on `clk_tx`.

| # | Levels | Unit | End points at 7 or more | Logic |
|---|---|---|---|---|
| 1 | 11 | `text_tables` | 2 | Search for the first significant digit of a decimal constant: the 15 candidate flags `cand_r` through the priority loop into `jstar_r` and `lead_r` |
| 2 | 10 | `text_front_end`, lane 5 | 173 in 8 lanes | Digit counts of a field end per lane pair (`count_through` into `nint_pair`, `nfrac_pair`, `b_dbad`) from `t_first`, into `s2_nfrac` and the decimal table address `s2_daddr` |
| 3 | 10 | `text_front_end`, lane 3 | 94 in 8 lanes | Date check of the field parse stage: the content position `t_cpos` of each byte lane is decoded into the carried date digits (`n_d1`, `n_y3odd`, `n_y1zero`, the leap year) and `s2_dok` |
| 4 | 9 | `predicate_checker`, lane 4 | 119 in 2 lanes | The r5 write and close decision (`close_now`, `lane_we`, `gen_last`, `gen_last_hot`) selecting `last_word_next` and the result FIFO writes |
| 5 | 9 | `predicate_checker`, lane 3 | 117 in 2 lanes | As 4 |
| 6 | 9 | `text_front_end` slots | 102 in 7 lanes | String and date results at field ends: `empty_res` through the `end_res` and `prior` chains over the four byte lanes into `c_true` |
| 7 | 9 | `text_front_end` slots | 90 in 7 lanes | The same slot chains, started by the field start flags `s3_first` |
| 8 | 9 | `predicate_checker`, lane 1 | 58 in 4 lanes | Lane classes of the beat (`c_data`, serial over the four bytes) through `rank_rows` and the open-row select into `c_filled`, `c_vector` and `s_vector` |
| 9 | 9 | `tasks` | 52 | Header pop of the distributor (`header_pop`) through the lane reservation (`reserve`) into the lane ownership `own_link` |
| 10 | 9 | `text_front_end` | 50 in 8 lanes | Content position prefix count `cpos_at` from the field start flags `s1_first` into `t_cpos` |

On 43b1a38 the first ten were cones 3 (10 levels), 2, 4, 6, 7, 8 (three times, in lanes 0,
2 and 4), 10 and the counter scan issue of `management.counters` (`next_slot` and the hazard
compare into `issue` and `block_select`), all at 9 levels and all on `clk_core`. The text
loader's digit search was at 8.125 there, and its deepest cone (9) was its write path.

Two more 9-level cones, on both versions, are Gray-to-binary conversions built as a ripple
of one LUT per bit, which the relaxed delay allows. Any one of those bits fits in two LUT4
levels. Both leave their unit without a register: `read_count_core` of the result FIFO
(11 bits) runs into the lane's release logic, and the link counters of `link_rx`
(`gray_to_bin`, 16 bits) run into the AND-OR of `g_link_tap` and its `selected` register.

On the other clocks the deepest end points are `end_seen`, `epoch_next` and `accept` of the
link receivers (`link1_sclk` 9, 9 and 8, `link0_sclk` 8, 7 and 7, with the enable of link
0's frame buffer write pointer at 7), and `header_arp` and `header_udp` of port 0's MAC
(`clk_tx` 7). On 43b1a38 the MACs of ports 0 to 2 had seven `clk_tx` end points at 7
(`header_arp`, `header_udp` and port 2's `header_byte`), and `ip_left` of port 1's receiver
was at 7 on `rxc[1]`.

Yosys names a flip-flop after one of the nets on its output, which can be the input port of
the unit that it drives. The `block_select` registers of `management.counters` were named
after the `select` ports of the fourteen counter taps, so a first version of the report put
them, 8 levels deep, in the taps. The report now takes a register's unit from its source
file, and every table here is from that version.

## The two Gray decoders

The card was synthesized again on 63013ac, and ABC ended at the same figures as on a13570a
(`Del = 5521.00`, `lut = 50371`, `lev = 11`). The two ripples were found there as:

    9 levels to g_lane[3].lane.predicate_checker.fifo_ready_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_CCU2C_S1_B1_TRELLIS_FF_Q.DI
    9 levels to g_link_tap[0].tap.selected_TRELLIS_FF_Q.DI

The first register is `rd_word` of `rtl/lane/result_fifo.sv` (its source line in the netlist),
named after the nets of `pred_check` that it drives. The read count therefore already
left the result FIFO from a register, and its ripple lay inside the FIFO. The link counters
did leave `link_rx` without a register.

Commit 67affe8 wrote each bit as its own XOR reduction (`^(gray >> i)`) and registered the
decoded counts and `link_ack` in `link_rx`. ABC rebuilt the ripple from the reductions, since
the card's delay target leaves it the slack, and the new registers came out 10 levels deep:

    10 levels to g_link_tap[1].tap.counters_TRELLIS_FF_Q_20.DI (register link1_rx.retrains[0]), clk_core, link1_rx, 15 end points of 7 levels or more in 2 units

The read count stayed at 9 levels (lane 3) and 8 (lane 0). Commit ee441dd splits each decode
over two `clk_core` registers, so that no bit of either stage depends on more than four
inputs. The first stage holds, for each bit, the parity of that bit and the bits above it in
its group of four. The second adds the parities of the groups above. ABC still chains some
bits within a stage, so the figures below are levels of the card and not of the RTL.

| Netlist | ABC `Del` | ABC `lev` | LUT4 | TRELLIS_FF | End points at 7 or more | Read count into `rd_word` | Link counters |
|---|---|---|---|---|---|---|---|
| 63013ac | 5,521 | 11 | 50,762 | 50,932 | 2,021 | 9 in lane 3 | 9 into the tap `selected` |
| 67affe8, one stage | 5,625 | 10 | 50,690 | 51,092 | 2,346 | 9 in lane 3 | 10 into the `link_rx` registers |
| ee441dd, two stages | 5,625 | 10 | 50,870 | 51,340 | 1,980 | 3 in every lane | 3 in `link_rx`, 2 into `selected` |

On ee441dd every register input of both decoders is at 3 levels or fewer, and neither cone
is among the 400 deepest. The per-register depths were read with a short script on the
functions of `flow/lut_depth.py`, grouping the flip-flops by their source line, and that
script is not committed. `make signoff-crossings` passed on both new netlists (320 crossings).
The card's deepest end point moved from 11 to 10, and the end points at 10 went from 3 to 39
in cones that these commits do not touch, which is the mapping noise described above.

The read count now reaches `rd_word` four `clk_core` cycles after it leaves `clk_tx`, one
cycle after the flush acknowledge. It only moves towards the visible pointer between two
read-side resets, so a late count can only hold back room or delay the flush compare
(`rd_word == vis_word`). A read-side reset raises the acknowledge together with the count's
reset value, and the core waits four cycles after it in `FL_LOST` before it compares. The
link counters reach the taps two cycles later than before, which moves no figure of the
counter scan. The unit testbenches (9 of 9), `tb/top/run.sh smoke` and the cases
`r8_reopen`, `flush_units`, `port_down`, `loss_full_port`, `leftover`, `loss_counters`,
`down_counters`, `late_counters`, `registers` and `r15_abort` passed on ee441dd.

## Not checked

- Levels are not delays. The carry step is a chosen figure, and LUT pin, wire and block RAM
  delays are not weighed, so the cone that sets ABC's delay of 5,521 was not found.
- Each RTL version was synthesized once. ABC maps the copies of a unit differently (the text
  front end reaches 10 in one lane and 9 in the others), and a change in one unit moved cones
  in others by two levels, so these depths hold for these two netlists only.
- A register's unit is found from the source file of its flip-flop, and that of a block RAM,
  LUT RAM or I/O cell from its cell name. The LUT names in the chains come from connected
  nets, so a LUT at a unit boundary can carry its neighbour's name. The flow test checks the
  register rule on one renamed flip-flop.
- Folding by the start register's name is approximate: cones 4 and 5 are one logic in
  different lanes whose registers Yosys named differently.
- nextpnr adds feed-in and pass-out carry cells after this netlist (`flow/trim_carry.py`),
  and these are not counted.
- The flow test (`tests/flow/test_lut_depth.py`) checks the count on a design of eight kept
  XOR4 LUTs into a 16-bit adder and a plain 16-bit adder (9.875 and 1.875 levels). It failed
  as it should with the carry step set to 2, with a chained carry-in counted as a new entry,
  with one LUT input ignored, with the upper half of a CCU2C not taken as an entry and with
  registers placed by their cell names. None of these changes was committed.
- The two-stage Gray decoders were synthesized once, in the card only. They were not
  placed or routed, so their delays are not known, and no testbench checks the added
  cycle of the read count against a read-side reset in the cycle of a flush compare.
