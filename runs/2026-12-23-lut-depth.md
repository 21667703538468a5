# LUT depth of the synthesized card

Yosys maps the whole flattened card in one ABC9 run (`synth_ecp5 -nowidelut`, which calls
`abc9 -maxlut 4 -W 300`). ABC maps for the least delay of the deepest cone in the netlist and
then recovers area on every other cone up to that same delay. A cone that needs six or seven
LUT levels alone is then given nine or ten in the card, and the deepest cones of the card set
the depth of everything else. The card was synthesized on the RTL of 43b1a38 with
`make synth` (about six minutes), and its ABC run ended at:

    ABC: A:  Del = 5422.00.  Ar =   50158.0.  Edge =   163593.  Cut =  1263738.  T =     0.47 sec
    ABC: Mapping (K=4)  :  lut =  49789  edge =  161487  lev =   10 (0.54)  levB =   28  mem = 2.45 MB

`flow/lut_depth.py` (`make lut-depth`) reads the Yosys netlist before nextpnr and counts,
for every register, block RAM and LUT RAM write input, the LUT4 levels on the deepest path
from a register, block RAM, I/O cell or primary input. A CCU2C chain counts one level where a
path enters it and 1/8 of a level for each further carry cell. That is close to the ratio of
the carry and LUT delays that `flow/place_paths.py` uses (0.06 and 0.45 ns). The report of
the card takes about 5 s, and the figures below come from the script as of commit 3c722a1.

## Units alone and in the card

Each unit was also synthesized alone with the Yosys commands that `flow/ooc.py` writes,
run by hand and without its place and route. The inputs of a unit alone are primary inputs
at level 0. Nearly every unit boundary of the card is registered, so the two depths compare
the same cones (two exceptions are given below). In every one of the ten runs the deepest
whole level of the report equals the `lev` that ABC prints.

| Unit | Alone: deepest | Alone: ABC `Del` | Instance in the card | In the card: deepest |
|---|---|---|---|---|
| `text_loader` | 9.125 | 4,609 | `text_tables` | 9 |
| `link_rx` | 7 | 3,593 | `link0_rx`, `link1_rx` | 8, 9 |
| `task_mgr` | 7 | 3,593 | `tasks` | 9 |
| `pred_check` | 7.375 | 3,484 | `g_lane[*].lane.predicate_checker` | 9 in every lane |
| `text_fe` | 7 | 3,360 | `g_lane[*].lane.text_front_end` | 9, and 10 in lane 5 |
| `mgmt` | 6 | 3,152 | `management` | 9 (`counters` and `flash`) |
| `udp_mac_top` | 5 | 2,478 | `ports` | 7 |
| `result_send` | 4 | 1,923 | `g_result_port[*]` | 6 |
| `lane_fifo` | 3 | 1,799 | `g_lane[*].lane.input_buffer` | 6 |
| whole card | | 5,422 | | 10 |

Every unit except the text loader gains one to three levels in the card. The card's ABC
delay (5,422) is above that of every unit alone (4,609 at most), so the cone that paces
the card's mapping exists only in the card or is mapped deeper there. The level count
does not pick it out, because ABC's delay also counts carry, block RAM and LUT RAM delays.

## Distribution

End points at each whole level (a depth of 9.875 counts as 9), from the report of the card:

| Level | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| End points | 74,999 | 13,322 | 9,481 | 6,481 | 6,474 | 3,778 | 2,391 | 963 | 417 | 465 | 2 |

By clock domain from 7 levels up (no other clock has an end point at 7 or more):

| Domain | 7 | 8 | 9 | 10 | End points | Deepest |
|---|---|---|---|---|---|---|
| `clk_core` | 943 | 415 | 464 | 2 | 91,103 | 10 |
| `link1_sclk` | 1 | 1 | 1 | 0 | 4,012 | 9 |
| `link0_sclk` | 11 | 1 | 0 | 0 | 4,012 | 8 |
| `clk_tx` | 7 | 0 | 0 | 0 | 15,146 | 7 |
| `rxc[1]` | 1 | 0 | 0 | 0 | 971 | 7 |

By unit, with the copies of a unit added up:

| Unit | Copies | 7 | 8 | 9 | 10 | Deepest |
|---|---|---|---|---|---|---|
| `g_lane[*].lane.text_front_end` | 8 | 397 | 118 | 200 | 2 | 10 |
| `g_lane[*].lane.predicate_checker` | 8 | 419 | 215 | 168 | 0 | 9 |
| `tasks` | 1 | 48 | 21 | 38 | 0 | 9 |
| `text_tables` | 1 | 15 | 25 | 38 | 0 | 9 |
| `management` | 1 | 52 | 19 | 9 | 0 | 9 |
| `g_link_tap[*]` | 2 | 4 | 4 | 8 | 0 | 9 |
| `g_lane[*].lane` (the lane's own cells) | 5 | 7 | 0 | 1 | 0 | 9 |
| `link1_rx` | 1 | 1 | 1 | 1 | 0 | 9 |
| `g_load_route[*]` | 1 | 0 | 0 | 2 | 0 | 9 |
| `link0_rx` | 1 | 11 | 1 | 0 | 0 | 8 |
| `top` | 1 | 1 | 13 | 0 | 0 | 8 |
| `ports.g_port[*].mac`, `.receiver` | 4 | 8 | 0 | 0 | 0 | 7 |

## The ten deepest cones

The report groups end points into cones by the RTL name of the register that starts their
deepest path, with generate indices folded, and lists each cone by its deepest end point.
These are its first ten entries. All ten are on `clk_core`, and none is on `clk_tx`.

| # | Levels | Unit | End points at 7 or more | Logic |
|---|---|---|---|---|
| 1 | 10 | `text_front_end`, lane 5 (9 in the other lanes) | 72 in 8 lanes | Date check of the field parse stage: the content position `t_cpos` of each byte lane is decoded into the carried date digits (`n_y3odd`, `n_y1zero`, `n_d1`, the leap year) and `s2_dok` |
| 2 | 9 | `text_front_end` | 165 in 8 lanes | Digit counts of a field end per lane pair (`count_through` into `nint_pair`, `nfrac_pair`, `b_dbad`) from `t_first`, into `s2_nfrac` and the decimal table address `s2_daddr` |
| 3 | 9 | `predicate_checker`, lane 7 | 106 in 1 lane | The r5 write and close decision (`r5_error`, `lane_we`, `gen_any`, `gen_last_hot`) selecting `last_word_next` and the result FIFO writes |
| 4 | 9 | `text_front_end` slots | 102 in 8 lanes | String and date results at field ends: `empty_res` through the `end_res` and `prior` chains over the four byte lanes into `c_true` |
| 5 | 9 | `text_front_end` slots | 90 in 8 lanes | The same slot chains, started by the field start flags `s3_first` |
| 6 | 9 | `predicate_checker`, lane 0 | 48 in 3 lanes | Lane classes of the beat (`c_data`, serial over the four bytes) through `rank_rows` and the open-row select into `c_filled`, `c_vector` and `s_vector` |
| 7 | 9 | `text_front_end` | 48 in 8 lanes | Content position prefix count `cpos_at` from the field start flags `s1_first` into `t_cpos` |
| 8 | 9 | `predicate_checker`, lane 2 | 32 in 2 lanes | As 6, from another bit of `c_data` |
| 9 | 9 | `predicate_checker`, lane 4 | 32 in 2 lanes | As 6 |
| 10 | 9 | `management.counters` | 29 | Counter scan issue: `next_slot` and the hazard compare into `issue`, and on into `block_select` and the stage valids |

The next entries are the predicate checker's `p1_extra` into `r2_extra`, the task manager's
`owner_ok` into the `drop_valid` enable of `task_ret` and `header_pop` through `reserve`
into `own_link`, the text loader's write path, and the predicate checker's `close_now_add`.
Two more 9-level cones are Gray-to-binary conversions built as a ripple of one LUT per bit,
which the relaxed delay allows. Any one of those bits fits in two LUT4 levels. Both leave
their unit without a register: `read_count_core` of the result FIFO (11 bits) runs into the
lane's release logic, and the link counters of `link_rx` (`gray_to_bin`, 16 bits) run into
the AND-OR of `g_link_tap` and its `selected` register.

Yosys names a flip-flop after one of the nets on its output, which can be the input port of
the unit that it drives. The `block_select` registers of `management.counters` were named
after the `select` ports of the fourteen counter taps, so a first version of the report put
them, 8 levels deep, in the taps. The report now takes the register's own name from its
source file, and the tables above are from that version.

On the other clocks the deepest end points are `end_seen` and `accept` of the link receivers,
from `retrain_now` (`link1_sclk` 9 and 8, `link0_sclk` 8 and 7, with the enable of link 0's
frame buffer write pointer at 7), `header_arp` and `header_udp` of the MACs of ports 0 to 2
and `header_byte` of port 2 (`clk_tx` 7), and `ip_left` of port 1's receiver (`rxc[1]` 7).

## Not checked

- Levels are not delays. The carry step is a chosen figure, and the clock-to-out of block
  RAMs and LUT RAMs is not weighed, so the cone that sets ABC's delay of 5,422 was not found.
- The card was synthesized once. ABC maps the copies of a unit differently (lane 5's text
  front end reaches 10, the other lanes 9), so a new synthesis can move single cones by a
  level.
- A register's unit is found from the source file of its flip-flop, and that of a block RAM,
  LUT RAM or I/O cell from its cell name. The LUT names in the chains come from connected
  nets, so a LUT at a unit boundary can carry its neighbour's name. The flow test checks the
  register rule on one renamed flip-flop.
- Folding by the start register's name is approximate: cones 6, 8 and 9 are one logic in
  different lanes whose registers Yosys named differently.
- nextpnr adds feed-in and pass-out carry cells after this netlist (`flow/trim_carry.py`),
  and these are not counted.
- The flow test (`tests/flow/test_lut_depth.py`) checks the count on a design of eight kept
  XOR4 LUTs into a 16-bit adder and a plain 16-bit adder (9.875 and 1.875 levels). It failed
  as it should with the carry step set to 2, with a chained carry-in counted as a new entry,
  with one LUT input ignored, with the upper half of a CCU2C not taken as an entry and with
  registers placed by their cell names. None of these changes was committed.
