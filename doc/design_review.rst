=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through
it: rates, buffer depths, clock crossings, resources and pins. Every finding below
comes with the case that fails on the plan. R1 to R11 are the findings of the first
review and S1 to S5 the cases of a second one. A1 and A2 come from the review of the
first synthesis and pack of the whole card, which changed the content of this
release. R12 to R16 come from the review of the revised plan after the first
full-size runs (a lane with one evaluator bank shared by both front ends, and
registered unit boundaries with a floorplan). L1 to L8 come from the review of the
reworked lane's specification, worked from the requirements and that specification
alone, and A3 from the measurement of that lane. Each row gives the fix now in the design, or the reason for none, and the
test or run that covers it. Top-level cases are those of ``tb/top``, and unit
testbenches those of ``tb/unit``. A test that does not exist yet is marked as not
yet written.

Two smaller points were taken into the design without a row. The flash chip select
is on the CSSPIN ball and not on the slave SPI chip select, and the columnar ring
uses two ports of its block RAMs, not three.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 31 7 31 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Text rows of two bytes (``1``, terminator, ``2``, terminator) on a
       predicate of column 0 arrive at 125 M rows/s, 1.25 rows per core cycle. With
       one short-field evaluator per slot and one truth-table read per cycle the
       lane takes one word every two cycles, 200 MB/s against the required 250.
     - high
     - Two short-field evaluators per slot, two truth-table reads per cycle and a
       row stage that commits up to four rows per word. The front end never stalls
       on row shape.
     - Top-level ``r1_rate`` on commit c72434d: 1-, 2- and 3-byte rows at 1.000
       word per core cycle (400 MB/s), mixed rows at 0.924 (369.6 MB/s). Lanes 1
       and 2 refused 62 and 15 offered cycles, counted from the first offer.
       ``r1_paced``: rows offered at 255 MB/s, the controller never waits for
       credits. The ``text_fe`` unit testbench checks that output beats of
       unstalled tasks leave on consecutive cycles.
   * - R2
     - A legal columnar group of one row with an int64 and a 3,000-byte string
       projects a 3,012-byte row, which no 1,472-byte payload can hold. The plan
       treated it as malformed.
     - high
     - Rows continue across the datagrams of their task. The result header gives
       the offset of the first row that starts in each datagram and the number of
       rows that start in it.
     - Model test ``test_row_continues_over_several_datagrams``. Top-level
       ``columnar`` carries two 3,012-byte rows across datagrams and fails in this
       image, because the columnar front end is not in it (A2). The ``col_fe``
       unit testbench runs model-generated groups up to 4 KiB.
   * - R3
     - Projected rows of 729 bytes close every datagram after one row (811 bytes
       on the wire), so four ports carry 449 MB/s of rows and the links are
       throttled at 46 % results instead of about half.
     - medium
     - Every datagram is filled to 1,472 bytes and only the last datagram of a
       task is short.
     - Top-level ``r3_egress``: 729-byte rows, all matching, on four ports,
       full 1,472-byte payloads at 118.5 MB/s per port (113 MB/s required by the
       case).
   * - R4
     - The row-group buffer needed one write and two read ports on two-port block
       RAMs. Duplicating it costs 16 more block RAMs, and a naive share gives
       230 MB/s on 4 KiB groups of 4-byte rows, because the credit round trip waits
       on the second half.
     - medium
     - A 12 KiB ring in six block RAMs with three group slots. The writer uses
       port A, the prefetcher and projector share port B, and a worst-case group
       needs 1,533 reads in 15.33 µs against 16.38 µs of arrival.
     - ``col_fe`` unit testbench against the model. Top-level lane-rate cases on
       4 KiB groups of 4-byte rows and on runs of minimum-size groups: not yet
       written, because the columnar front end is not in this image (A2).
   * - R5
     - PAUSE quanta and ARP requests are received in ``rxcN`` and used in
       ``clk_tx`` with no listed crossing. A torn 16-bit quanta gives a wrong
       pause and a torn sender MAC a misdirected ARP reply.
     - medium
     - A handshake per port that holds the values until they are acknowledged.
       Station settings written from ``clk_core`` are loaded only when the port is
       enabled.
     - ``udp_mac_top`` unit testbench (PAUSE, ARP replies and a second request
       while one is pending). ``flow/signoff/crossings.py`` checks the handshake
       structure of both crossings against ``flow/signoff/crossings.csv``. Routed
       delays: not yet measured; the card routes (A1) but the routed crossing delays were not run on it. Top-level
       PAUSE and ARP cases with drifting ``RXC``: not yet written.
   * - R6
     - With SCK at 12.5 MHz, synchronizer and register delay put MISO up to 38 ns
       after its launching edge, against a half period of 40 ns, before the BMC's
       setup time.
     - medium
     - SCK up to 6.25 MHz in mode 0, with MISO launched on the detected sampling
       edge. The interface document derives 97 ns of setup margin and 17 ns of
       hold margin.
     - ``mgmt`` unit testbench. Its BMC model runs at 6.25 MHz with three SCK
       shapes at random phase and fails on MISO closer than 10 ns before or 5 ns
       after the sampling edge. The run with MISO delayed by a further 120 ns
       (``+late_miso``) must fail, and does. Top-level ``registers`` reads the
       counters through the pins.
   * - R7
     - A PHY that relinks at 100 Mb/s keeps in-band link up and ``RXC`` toggling,
       so its port is never declared down and every datagram of its tasks is lost.
       Without in-band status only MDIO polling is left, 102.4 µs per round, over
       the 100 µs budget.
     - high
     - Every PHY sends in-band status (an assumed PHY feature). A port is down on
       link down, a speed other than 1,000 Mb/s, half duplex, ``RXC`` outside
       125 MHz ± 1 %, or a disabled port. MDIO polling is a backup outside the
       budget.
     - Top-level ``port_down`` (in-band link down, aborts as in the
       specification's table of measured abort times) and ``rxc_stop`` (``RXC`` stopped for 25 µs), each aborting only the tasks
       of its port. ``link_monitor`` unit testbench: ``RXC`` 0.5 % off passes,
       1.5 % off is flagged. Top-level cases for a relink at 100 Mb/s and a slow
       ``RXC``: not yet written.
   * - R8
     - Task A ends on lane 5 while its last datagram waits behind three others on
       port 1 (up to 36.9 µs, or 33.6 ms under PAUSE). Task B is opened on lane 5
       for port 3, and A's last datagram leaves with B's destination or on B's
       port.
     - high
     - Every datagram descriptor carries its destination and port, fixed when it
       is closed. A lane is released, and its task reported done, only when the
       final datagram has left. An OPEN of an owned lane is refused. A port-down
       abort flushes the lanes of that port.
     - Top-level ``r8_reopen``: the reopening OPEN is refused 8 times with cause 0,
       then accepted, and every datagram leaves with its own task's destination.
       ``port_down`` and ``flush_units`` for the flush of a port's lanes.
   * - R9
     - The jump command to the golden image sits in the last 256 bytes of the
       flash. An update that erases the top sector removes it, the region CRC still
       passes, and a later failed boot finds no golden image.
     - medium
     - The protected region covers the golden image and the last sector, and
       every update ends with a read-back check of the jump command and its
       golden address.
     - ``mgmt`` unit testbench: eleven refused commands, among them erases and
       programs of the protected region, leave the flash untouched. A two-page
       update ends with a region CRC and its jump check, failed jump checks are
       flagged, and a flipped bit of a programmed page (``+corrupt_program``)
       must fail the read-back CRC, and does.
   * - R10
     - The parts of the predicate checker (32-byte constants, byte alignment,
       64-bit compares, two truth-table reads) come to about 1,800 LUTs against an
       estimate of 1,400.
     - medium
     - None to the design. The specification carries a derived figure beside the
       estimate for every unit, and prefix matching is to be measured against the
       real comparator size.
     - ``make ooc`` at speed grade 8: ``pred_check`` 2,440 cells. The
       specification's budget gives every unit's figure beside its estimate.
   * - R11
     - CI synthesizes and packs without reading a constraint, so a planted fault
       such as ``clk_ref`` at 12.5 MHz or a data pair as LVCMOS25 passes.
     - medium
     - CI checks the LPF against the generated pin plan and the clock table.
     - ``flow/check_lpf.py`` in CI (``lpf-check``) against the pin plan, the clock
       table and the netlist's ports, ``tests/flow/test_check_lpf.py`` on planted
       LPF faults, and planted fault M1 of ``flow/mutants.tsv``, which moves
       ``link1_data_p[4]`` to another ball and must be caught by
       ``flow/check_lpf.py``.
   * - S1
     - The return pair carried one-off events. A bit error on the single "task
       done" message of lane 3 leaves the lane busy for ever, a lost credit message
       shrinks the window for good, and a lost NAK for the last frame of a burst
       stalls the task, because no later frame provokes another.
     - high
     - Every return message carries a CRC-8 and the current state, not events:
       epoch, cumulative ``ack``, NAK, and for one lane in rotation its cumulative
       returned units, tag, state and cause. Every piece is repeated every
       3.072 µs. The controller replays after 10 µs without progress of ``ack``.
     - Murphi message model with loss and corruption of return messages
       (``proto_one_lane``, ``proto_core_reset``). Top-level ``crc_replay`` ignores
       3 % of the good return messages on both links and requires replays on NAK
       and on time-out. The ``link_rx`` unit testbench checks the CRC-8 against
       the model.
   * - S2
     - A 65-byte frame charges two units. Returning one unit per 64 bytes read
       leaks one unit per such frame until the lane hangs. A flush of 4 KiB on a
       port-down abort, or a core reset, empties the buffer without a read and
       without a new epoch, so its units are never returned.
     - high
     - The charge of every frame is recorded with it and returned exactly once,
       when its last byte is read, when it is flushed, or when the distributor
       discards it. A core reset starts a new epoch on both links.
     - Murphi message and pipeline models, with planted faults
       ``proto_double_credit``, ``proto_flush_no_credit`` and
       ``pipe_table_clear``. Every top-level case ends by checking that the units
       returned equal the units charged on every lane. Top-level
       ``flush_units`` (frames of 1, 63, 64, 65 and 512 bytes flushed by a port
       down), ``table_events``, ``loss_units`` and ``reset_core``. ``task_mgr``
       unit testbench with ``lane_fifo`` (flush returns in every cycle).
   * - S3
     - Task A on lane 3 from link 0 ends on malformed input and the lane is
       released. Task B is opened on lane 3 through link 1. Replayed DATA frames of
       A then arrive on link 0 with a valid CRC and sequence number and are written
       into B's stream.
     - high
     - The distributor writes a frame only if the lane is owned by the frame's
       link and tag and still accepts data. Any other frame is discarded and its
       units are returned on the link that sent it.
     - Murphi models, with planted faults ``proto_no_owner_check``,
       ``proto_tag_only`` and ``pipe_per_frame``. ``task_mgr`` unit testbench
       (ownership by link and tag). Top-level ``late_frames``, ``inflight`` and
       ``leftover``.
   * - S4
     - A lane's result FIFO is full behind a paused port (33.6 ms), or behind
       eight lanes on one port (98.4 µs). Its link clock stops. The planned abort
       waits for FIFO space for its error datagram before the link is reset, 300
       times over the 100 µs limit.
     - high
     - Each lane has a reserved slot for its abort datagram. The abort completes
       when the slot is written, and link recovery starts at once. The abort
       datagram is sent later in order.
     - Top-level ``link_loss`` (aborts at 17.8 and 25.9 µs), ``reopen_loss`` and
       ``loss_full_port``, in which PAUSE holds the lane's result FIFO full when
       its link clock stops: the abort datagram is in the reserved slot 1.4 µs
       after the fault, the link retrains during the pause, and the abort
       datagram follows the seven queued datagrams in order.
   * - S5
     - A link clock that chatters on noise, or drops to a few MHz, still toggles
       within every 2 µs, so the link is never declared lost. Retraining on bad
       CRCs cannot succeed and had no path to an abort.
     - high
     - ``link_monitor`` measures each SCLK against ``clk_ref`` and declares the
       link lost outside 125 MHz ± 5 %, with a measuring window of at most 49 µs
       inside the 100 µs budget. Every retrain starts a new epoch, which aborts
       the link's tasks.
     - ``link_monitor`` unit testbench: 4 % fast passes, 6 % fast and slow, noise
       at 385 MHz and a stopped clock are flagged. ``link_rx`` unit testbench:
       retrain on lost alignment, 16 bad CRCs, a CTRL request and a monitor
       fault. Top-level ``link_noise``, ``link_slow`` (4 MHz), ``link_drift``
       (7 % slow) and ``drift_inside`` (4 % slow, no loss). ``drift_retrain``
       found that a relock cost a window about five toggle edges, so a link 3 to
       5 % slow never retrained; a window with a restart after the first is now
       not judged (``link_monitor`` unit testbench, held windows).
   * - A1
     - The first synthesis and pack of the whole card needs 83,901 logic cells of
       the 83,640 in the device (100.3 %), with 197 of 208 block RAMs. The text
       front end alone is 23,232 cells over its estimate (4,804 against 1,900 per
       lane), and the card cannot be placed at that size.
     - high
     - Slot tables in block RAM, one descriptor loader shared by the eight text
       front ends, the truth table and mask in block RAM, a table-and-scanner
       return path in the task manager, one stager for the four MACs and a cheaper
       management read path, then a carry mapping without nextpnr's feed-in and
       pass-out cells and cuts in every large unit. The card packs into 59,378
       cells (71.0 %) and 206 of 208 block RAMs on commit 05b3575 and places, but
       has not finished routing, and a routed six-lane copy reaches 68 MHz on
       ``clk_core``, so closure at grade 8 is still open.
     - ``synth`` and ``pack`` in CI, ``make ooc`` for each unit
       (``runs/2026-12-21-ooc.md``), and the full-card place and route runs
       (``runs/2026-12-21-full-grade8.md``, ``runs/2026-12-21-routability.md``),
       which placed every seed but did not finish routing.
   * - A2
     - Eight columnar front ends at 7,357 cells and 5 block RAMs each add 58,856
       cells and 40 block RAMs, against 11 free block RAMs.
     - high
     - The columnar front end is left out of this image, so the columnar format
       is not filtered and that requirement is not met. A columnar task ends as
       malformed input with error 15. Sharing the slot comparators between the two
       front ends is the planned way in.
     - ``col_fe`` unit testbench against the model. Top-level ``malformed``
       (columnar task ending with error 15). Top-level ``columnar`` fails as
       expected.
   * - R12
     - The first build's 57,257 cells plus eight columnar front ends at their
       estimate of 1,200 come to about 66,900 cells (80 %) before the lane rework
       adds constants in distributed RAM, the aligner and the word comparators,
       close to the 84 % at which the first build stalled in routing.
     - high
     - One complete lane with the bank and the columnar front end was built and
       measured alone before the floorplan, and the cuts were named. The lane does
       not fit (A3).
     - ``runs/2026-12-22-lane-ooc.md``: the whole lane out of context, 16,422 cells
       and 13 block RAMs on commit 115f819.
   * - R13
     - With the logic spread evenly over four bands, the top band gets two lanes
       (about 12,700 cells) and the four MACs (about 9,200), 105 % of the band.
     - high
     - Regions sized from the measured cells of their units, each filled to at most
       about 80 %, the MACs in a strip of their own under the top banks.
       ``flow/floorplan.py`` fails a region that is over-full.
     - ``tests/flow/test_floorplan.py`` (an over-full region fails, and a carry chain
       and a distributed RAM split across regions place with HeAP). HeAP places the
       card in its regions, but router2 stalls on that placement
       (``runs/2026-12-22-floorplan-heap.md``), so the card is placed with its block
       RAMs bound only.
   * - R14
     - Predicate ``< 7`` on a decimal column and the word ``5`` LF ``9`` LF. Both
       fields are short, and with only the first four constant bytes in registers
       a key that differs only in its low half compares equal and row ``5`` is
       dropped.
     - high
     - A numeric slot of the bank keeps its whole 64-bit key in registers, and the
       short-field path works on keys. In this image the slot tables decide short
       decimal and date fields from every digit.
     - Top-level ``r14_keys`` (1- and 2-digit decimals, a scale-1 decimal and dates
       under every operator) and model tests, passing on this image.
   * - R15
     - Lane 5 is aborted by a port down while words of its task are in the added
       stages between the distributor and the lane. A flush on a separate path with
       another stage count lets those words land after it, and they are parsed as
       the first rows of the next task, also one opened from the other link.
     - high
     - Task open, end, abort and flush travel in order with the data through the
       same stages, and a lane is released only after its end marker has left the
       input buffer (section `Unit boundaries`).
     - Top-level ``r15_abort`` (the abort enters the stages in the cycle of the
       lane's last word, and link 1 reopens the lane at once) and the ``task_mgr``
       unit case of an abort with a full buffer and a reopen from the other link.
       Both also pass without the release rule, so the rule is not shown by a test.
   * - R16
     - Predicate ``< m`` on the quoted field ``"zebra, inc"``. An aligned stream
       that starts with the quote byte compares 0x22 first and passes the row, and
       a doubled quote cannot be removed by a shift.
     - medium
     - Comparisons use the unquoted content as the model defines it, through a
       compaction stage in the reworked lane. In this image the slot tables
       compare content positions that skip the quotes.
     - Top-level ``r16_quotes`` (quoted separators and terminators, doubled quotes
       at every byte position), ``r16_rate`` (395.8 MB/s on rows full of doubled
       quotes) and ``r16_paced``, passing on this image.
   * - L1
     - The first long string value of a task is compared against the next-word
       register *R*, which the 40-cycle load never writes, so a row ``wxyz``
       against ``== "wxyz"`` after a task whose constant was ``abcd`` is dropped.
     - high
     - Did not hold for the reworked lane's RTL, which reloads *R* at
       ``task_open`` and at an abort (and later dropped *R*). The specification
       of the bank was made explicit. Not in this image.
     - ``text_fe`` unit case with two tasks whose constants differ in byte 0, on
       commit 1c3aa49 of the reworked lane.
   * - L2
     - The short-decimal window reads nibbles below digit 0 at scales 0 and 1 and
       the sign nibble at scales 13 and 14, so ``== -7`` on ``-7`` at scale 0 fails.
     - high
     - Did not hold for the RTL, where window places outside digits 0 to 14 take
       the key's fill digit. The specification was clarified. Not in this image.
     - ``text_fe`` unit cases at scales 0, 1, 13 and 14 under every operator, on
       the reworked lane.
   * - L3
     - On the specification's own figures the reworked lane does not fit: the
       text front end with the bank at about 7,300 cells a lane brings the card to
       about 112 % before any columnar front end, and the estimate column had been
       raised above the requirements' figures.
     - high
     - Holds. The estimate column keeps the requirements' figures, and the lane
       was measured (A3). Not fixed.
     - ``runs/2026-12-22-lane-rework.md``.
   * - L4
     - An OPEN accepted and aborted at once releases the lane during the bank's
       load, and the other link's OPEN writes its key while the old load still
       shifts and turns the key register, so the new constant is wrong.
     - medium
     - Holds for the reworked lane: a descriptor write now stops the load.
       The slot tables of this image load through the shared loader, which starts
       each load from the descriptor words after ``task_open``; the predicate
       checker's own 38-cycle table load was not checked for the same exposure.
     - ``text_fe`` unit case that writes the next descriptor 1 to 40 cycles after
       the previous ``task_open``, failing before commit 1c3aa49 of the reworked
       lane.
   * - L5
     - ``abc`` LF ``1234`` then END: the unterminated last field would be classed
       as short with four content bytes.
     - medium
     - Did not hold: the end of the data always arrives as a beat of its own, so
       a final field is long. Stated in the specification of the reworked lane.
     - ``text_fe`` unit case on the reworked lane.
   * - L6
     - The quoted ``r1_rate`` figures came from the lane before the rework, and
       0.924 word a cycle on mixed rows was not explained.
     - medium
     - Held in part. On the reworked lane ``r1_rate`` gives the same figures, the
       lost cycles are held by the predicate checker, and a split beat costs at
       most one word in three (0.75 word a cycle, 300 MB/s).
     - Top-level ``r1_rate`` and ``r1_split`` on the reworked lane (commit
       5c7c72a). In this image ``r1_rate`` as in R1.
   * - L7
     - The quoted empty field ``""`` is NULL to the front end but non-empty to the
       decimal and date checks, so ``a,""`` on a decimal column could give no
       error where the model gives error 6.
     - low
     - Did not hold: the parse stage counts ``""`` as non-empty for those checks.
       Stated once in the specification of the reworked lane.
     - ``text_fe`` unit cases of ``""`` on string, decimal and date slots, on the
       reworked lane.
   * - L8
     - The predicate checker's size was explained by slot constants that the bank
       now holds, so they were counted twice.
     - low
     - Holds as a text fault: the predicate checker holds the truth table, the
       projection mask and the row state, not the constants (1,889 cells, commit
       c72434d). The budget text is corrected.
     - ``make ooc`` of ``pred_check``.
   * - A3
     - The reworked lane measures 16,422 cells out of context (commit 115f819):
       by a hierarchical synthesis the evaluator bank 6,507 cells, the columnar
       front end on the bank 4,456 and the text front end 2,790. With the rest of
       the card at 17,395 cells, eight such lanes come to about 148,800 cells
       (178 %), and the text front end with the bank alone brings the card to about
       108,000 (130 %).
     - high
     - Not fixed. The reworked lane is kept in the history (commits 115f819,
       80c9735 and their parents) and not in this image, which keeps the slot
       tables and leaves the columnar format unfiltered (A2). The named cuts
       (constants back in block RAM with one key comparator per column, the
       columnar front end and the predicate checker at their estimates, lanes
       specialised by format) reach about 82.4 % together, not the 75 % aim, so
       the lane needs a different architecture.
     - ``runs/2026-12-22-lane-rework.md`` and ``runs/2026-12-22-lane-ooc.md``.
