# Units alone, out of context

`make ooc` (flow/ooc.py) on commit 4f38b6e: each unit synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed by nextpnr-ecp5 with `--out-of-context`,
seed 1, against a clock a third above its own (135 MHz for `clk_core` units, 166 MHz for the
125 MHz clocks). `pred_check` uses the heap placer, because the static placer left a block
RAM overlapping on it; `udp_mac_top` is measured with the stand-ins of
`flow/ooc_ddr_stub.v` for its DDR cells, which nextpnr cannot pack away from a pin.

| Unit | Cells | FF | DP16KD | Grade 8 | Grade 7 |
|---|---|---|---|---|---|
| text_fe | 3,742 | 2,791 | 16 | 154.3 | 135.2 |
| text_loader (once) | 1,679 | 1,260 | 4 | 149.0 | 134.8 short |
| pred_check | 2,440 | 2,019 | 5 | core 148.1, tx 202.4 | core 124.9 short, tx 165.4 short |
| lane_fifo | 364 | 204 | 2 | 118.2 short | 105.6 short |
| task_mgr | 2,894 | 984 | 0 | 153.4 | 123.2 short |
| link_rx | 3,305 | 1,930 | 2 | sclk 176.7, core 157.2 | sclk 146.2 short, core 139.5 |
| udp_mac_top (4 ports) | 8,511 | 9,476 | 8 | tx 186.3, rxc 199.1 to 226.2, core 379.5 | tx 160.9 short, rxc 187.6 to 205.0 |
| mgmt | 2,792 | 4,836 | 2 | core 173.3, ref 275.4 | core 142.1 |

Cells are TRELLIS_COMB as nextpnr counts them; frequencies in MHz after routing.

## lane_fifo

Its critical path ran from the block RAM's output (4.10 ns clock-to-output) through four
LUTs into the clock enable of the charge records:

    Info:   clk-to-q  4.10  4.10 Source mem.0.0.DOA5
    Info:      logic  0.18  6.62 Source rec_pop_LUT4_Z_D_LUT4_Z.F
    Info:    routing  0.60  8.46 Net rec_pop (61,51) -> (61,50)

Commit 9265788 puts a fabric register between the RAM and every decision. Run alone the same
way afterwards: 161.9 MHz at grade 8 (was 118.2).

## Grade 7

The grade-7 column is for the second release and was not a target of this one. Six units
fall short of a third above their clock there; the MAC's limit is the block RAM's
clock-to-output into the next register, as at grade 8.

## After the area and timing work, commit 3086249

The same flow on commit 3086249, after the text front end and the predicate checker
were cut down (adaccaa, 3086249), the counters were connected (20cc24a) and link
acceptance was precomputed (e9e6d4a), at grade 8:

| Unit | Cells before | Cells after | FF after | MHz after (target) |
|---|---|---|---|---|
| text_fe | 3,742 | 3,417 | 2,617 | 152.7 (135) |
| pred_check | 2,440 | 2,109 | 1,947 | core 144.1 (135), tx 191.5 (166) |
| lane_fifo | 364 | 368 | 275 | 161.9 (135) |
| task_mgr | 2,894 | 2,893 | 986 | 147.2 (135) |
| link_rx | 3,305 | 3,362 | 2,052 | sclk 191.9 (166), core 150.2 (135) |
| udp_mac_top | 8,511 | 8,660 | 9,604 | tx 188.3 (166), rxc 212.4 or more (166) |
| mgmt | 2,792 | 3,025 | 5,381 | core 170.3 (135) |
| text_loader | 1,679 | 1,679 | 1,260 | 149.0 (135) |

Every unit meets a clock a third above its own. Between the two, link_rx had fallen to
142.3 MHz on SCLK (seed 1, commit adaccaa): acceptance was mapped as one cone five LUTs
deep into the clock enable of the ack, and the new payload-byte counter loaded it further.

    Info:      logic  0.18  4.55 Source accept_LUT4_Z.F
    Info:    routing  0.97  6.27 Net ack_gray_..._CE_LUT4_Z_C[1] (66,52) -> (68,57)
    Info:      setup  0.00  7.03 Source ack_LUT4_D_1_Z_LUT4_Z_C_TRELLIS_FF_Q.CE

Commit e9e6d4a registers the terms of acceptance a cycle ahead; seeds 1 to 4 then give
182.1 to 194.5 MHz on SCLK. Management grew by 233 cells with the new counters. Grade 7
was not rerun.

Grade 7 on the same commit (`flow/ooc.py --speed 7`), for the second release: text_fe
146.4, lane_fifo 139.7 and mgmt 143.6 MHz meet 135 MHz; pred_check (core 121.4), task_mgr
(123.6), link_rx (core 130.9, sclk 147.5 against 166), text_loader (134.8) and the MAC's
clk_tx (162.9 against 166) fall short. Five units miss grade 7, one fewer than on 4f38b6e.

## Commit 5cd97ed

With the slot tables' output register in the block RAM, the shorter byte pipeline of the
predicate checker, the counter taps, the narrower loader input, and the flip-flop mapping
of the card flow (enables of fewer than four and synchronous resets of fewer than eight
flip-flops in the LUTs), seed 1:

| Unit | Cells | FF | DP16KD | Grade 8 | Grade 7 |
|---|---|---|---|---|---|
| text_fe | 3,477 | 2,159 | 16 | 157.1 | 140.3 |
| text_loader (once) | 1,207 | 876 | 4 | 142.7 | 120.3 short |
| pred_check | 2,142 | 1,433 | 5 | core 146.5, tx 192.8 | core 126.7 short, tx 164.0 short |
| lane_fifo | 367 | 275 | 2 | 159.4 | 132.8 short |
| task_mgr | 2,915 | 986 | 0 | 148.1 | 130.9 short |
| link_rx | 3,350 | 2,052 | 2 | sclk 190.5, core 164.7 | sclk 160.3 short, core 136.5 |
| udp_mac_top (4 ports) | 8,664 | 9,604 | 8 | tx 186.3, rxc 215.9 to 221.2, core 271.2 | tx 161.0 short, rxc 170.0 to 200.3 |
| mgmt | 2,192 | 2,389 | 2 | core 174.6, ref 317.7 | core 143.4 |

Every unit meets grade 8 a third above its clock. At grade 7 six units fall short, one
more than on 3086249: lane_fifo, which met at 139.7 MHz there, and text_loader, whose
142.7 MHz at grade 8 drops to 120.3 MHz. Only seed 1 was run, so part of these changes
may be placement noise.

## Commit c72434d

The flow now maps odd-width adders with their own carry-in (`flow/ecp5_alu.v`) and cuts
unread carry-outs before nextpnr (`flow/trim_carry.py`), which removes the feed-in and
pass-out cells that nextpnr adds to carry chains. The text front end, predicate checker,
link receiver, task manager and management were cut down (commits 8ae12e4 and c72434d).
Grade 8, seed 1, with "before" measured by the same flow:

| Unit | Cells before | Cells | FF | DP16KD | Grade 8 (target) |
|---|---|---|---|---|---|
| text_fe | 2,898 | 2,738 | 1,921 | 16 | 161.6 (135) |
| text_loader (once) | 1,172 | 1,172 | 876 | 4 | 136.4 (135) |
| pred_check | 2,090 | 1,889 | 1,403 | 5 | core 147.2 (135), tx 174.5 (166) |
| lane_fifo | 348 | 348 | 275 | 2 | 158.9 (135) |
| task_mgr | 2,862 | 2,656 | 984 | 0 | 151.9 (135) |
| link_rx | 3,179 | 2,276 | 1,801 | 2 | sclk 194.1 (166), core 160.9 (135) |
| udp_mac_top (4 ports) | 8,462 | 8,462 | 9,604 | 8 | tx 189.9 (166), rxc 199.4 to 247.3 (166), core 286.4 |
| mgmt | 2,115 | 1,879 | 2,364 | 2 | core 160.2 (135), ref 302.8 |

The "before" column is commit 8ae12e4, which for every unit but text_fe and pred_check
holds the RTL of 5cd97ed (lane_fifo that of 748549e); for text_fe it is the first of this
session's two cuts, and for pred_check the RTL of 5cd97ed.
Every unit meets grade 8 a third above its clock. The loader's margin is 1 %. Grade 7 was
not rerun on this commit.

On commit 05b3575 the port counters are counted in clk_core from event toggles, with one
block RAM and one adder per port: udp_mac_top 7,943 cells (8,462 before), 7,735 flip-flops
(9,604), 12 block RAMs (8); clk_tx 182.5 (166), rxc 222.7 to 271.8 (166), core 185.7 (135)
MHz. The other units are unchanged.
