# First packs of the whole card: it did not fit

The first synthesis of the whole card with all eight lanes, both links and four ports was
packed for the LFE5U-85F to see whether it fits before any placement was tried. It did not,
and the area work that followed is the result.

| Commit (synthesized tree) | Logic cells (TRELLIS_COMB) | FF | DP16KD | Verdict |
|---|---|---|---|---|
| fae9d5a, first integration | about 105,000 (80,935 LUT4, 10,162 CCU2C, 1,688 DPR16X4 from Yosys) | 49,320 | 45 | far over, not packed |
| 893f502 plus the lane wrapper of 9ce4654 | 83,901 of 83,640 (100.3 %) | 60,569 (72 %) | 197 of 208 | over by 261 cells |

Lines from the nextpnr pack log of the second row:

    Info:           TRELLIS_FF:   60569/  83640    72%
    Info:         TRELLIS_COMB:   83901/  83640   100%
    Info:         TRELLIS_RAMW:     720/  10455     6%
    Info:               DP16KD:     197/    208    94%

## Cause

Every lane unit came out several times over the customer's estimate on its first version,
and the lanes are instantiated eight times. Out of context, at speed grade 8:

| Unit | First version | After the area work | Estimate (LUTs) |
|---|---|---|---|
| text_fe | 7,742 cells | 4,804 cells, 16 DP16KD | 1,900 |
| pred_check | 4,440 cells | 2,440 cells, 5 DP16KD | 1,400 |
| task_mgr | 5,752 cells | 2,932 cells | 2,000 |
| udp_mac_top (4 ports) | 13,338 cells | 8,506 cells | 9,200 |
| mgmt | 5,808 LUT4 | 2,373 cells in the card | 1,400 |

The text front end's constant tables and per-byte compares moved into block RAM, the
predicate checker's truth table and mask moved into block RAM and its byte window became a
byte-lane ring, the task manager's return path became a table with a scanner, the four MAC
ports share one stager and sum their checksums from the header as it is sent, and the
management read path became gated copies read as an OR. The columnar front end (7,357 cells
and 5 block RAMs per lane) was left out of the image, because no block RAMs are left for it.

## Not checked

No placement was attempted on either tree. The cell counts per unit come from separate
out-of-context runs and do not add exactly to the card's count.
