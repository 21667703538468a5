=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through
it: rates, buffer depths, clock crossings, resources and pins. Every finding below
comes with the case that fails on the plan. R1 to R11 are the findings of the first
review and S1 to S5 the cases of a second one. Each row gives the fix now in the
design, or the reason for none, and the test or run that covers it. A test that
does not exist yet is marked as not yet written.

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
     - Top-level lane-rate case at 250 MB/s on 1-, 2- and 3-byte rows and mixed
       shapes, checking that no stall occurs: not yet written.
   * - R2
     - A legal columnar group of one row with an int64 and a 3,000-byte string
       projects a 3,012-byte row, which no 1,472-byte payload can hold. The plan
       treated it as malformed.
     - high
     - Rows continue across the datagrams of their task. The result header gives
       the offset of the first row that starts in each datagram and the number of
       rows that start in it.
     - Model tests of a row continued over several datagrams: not yet written.
       Top-level case with a columnar row of nearly 4 KiB: not yet written (the
       columnar front end is not built).
   * - R3
     - Projected rows of 729 bytes close every datagram after one row (811 bytes
       on the wire), so four ports carry 449 MB/s of rows and the links are
       throttled at 46 % results instead of about half.
     - medium
     - Every datagram is filled to 1,472 bytes and only the last datagram of a
       task is short.
     - Top-level egress-rate case with 729-byte rows, all matching: not yet
       written.
   * - R4
     - The row-group buffer needed one write and two read ports on two-port block
       RAMs. Duplicating it costs 16 more block RAMs, and a naive share gives
       230 MB/s on 4 KiB groups of 4-byte rows, because the credit round trip waits
       on the second half.
     - medium
     - A 12 KiB ring in six block RAMs with three group slots. The writer uses
       port A, the prefetcher and projector share port B, and a worst-case group
       needs 1,533 reads in 15.33 µs against 16.38 µs of arrival.
     - Lane-rate cases on 4 KiB groups of 4-byte rows, all matching and
       projected, and on runs of minimum-size groups: not yet written (the
       columnar front end is not built).
   * - R5
     - PAUSE quanta and ARP requests are received in ``rxcN`` and used in
       ``clk_tx`` with no listed crossing. A torn 16-bit quanta gives a wrong
       pause and a torn sender MAC a misdirected ARP reply.
     - medium
     - A handshake per port that holds the values until they are acknowledged.
       Station settings written from ``clk_core`` are loaded only when the port is
       enabled.
     - Crossing table of the specification. Routed-delay check of every
       crossing: not yet written. Top-level PAUSE and ARP cases with drifting
       ``RXC``: not yet written (PAUSE and ARP are not built).
   * - R6
     - With SCK at 12.5 MHz, synchronizer and register delay put MISO up to 38 ns
       after its launching edge, against a half period of 40 ns, before the BMC's
       setup time.
     - medium
     - SCK up to 6.25 MHz in mode 0, with MISO launched on the detected sampling
       edge. The interface document derives 97 ns of setup margin and 17 ns of
       hold margin.
     - MISO budget in the interface document. BMC model that samples MISO at the
       latest legal point: not yet written (the management block is not built).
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
     - Top-level cases for link down, relink at 100 Mb/s, and a stopped and a
       slow ``RXC``, each aborting only the tasks of its port within 100 µs: not
       yet written.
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
     - Top-level case reopening a lane while the previous task's last datagram is
       queued, expecting REFUSED until DONE and then acceptance: not yet written.
   * - R9
     - The jump command to the golden image sits in the last 256 bytes of the
       flash. An update that erases the top sector removes it, the region CRC still
       passes, and a later failed boot finds no golden image.
     - medium
     - The protected region covers the golden image and the last sector, and
       every update ends with a read-back check of the jump command and its
       golden address.
     - Flash model test refusing an erase and a program of the protected region
       and checking the jump command after an update: not yet written (the flash
       update is not built).
   * - R10
     - The parts of the predicate checker (32-byte constants, byte alignment,
       64-bit compares, two truth-table reads) come to about 1,800 LUTs against an
       estimate of 1,400.
     - medium
     - None to the design. The specification carries a derived figure beside the
       estimate for every unit, and prefix matching is to be measured against the
       real comparator size.
     - Out-of-context run of each unit: figures pending.
   * - R11
     - CI synthesizes and packs without reading a constraint, so a planted fault
       such as ``clk_ref`` at 12.5 MHz or a data pair as LVCMOS25 passes.
     - medium
     - CI checks the LPF against the generated pin plan and the clock table.
     - ``tests/flow/test_check_lpf.py`` on planted LPF faults, and the LPF rows
       of the planted-fault table run by ``flow/mutants.py``.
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
       (``formal/murphi/link_protocol.m``). Top-level case corrupting return
       messages: not yet written.
   * - S2
     - A 65-byte frame charges two units. Returning one unit per 64 bytes read
       leaks one unit per such frame until the lane hangs. A flush of 4 KiB on a
       port-down abort, or a core reset, empties the buffer without a read and
       without a new epoch, so its units are never returned.
     - high
     - The charge of every frame is recorded with it and returned exactly once,
       when its last byte is read, when it is flushed, or when the distributor
       discards it. A core reset starts a new epoch on both links.
     - Murphi message model (credits returned once, window never exceeded).
       Cycle model of the credit pipeline: not yet written. Top-level end-of-test
       check that every credit came back, and ``lane_fifo`` unit test with
       65-byte frames and a flush of a full buffer: not yet written.
   * - S3
     - Task A on lane 3 from link 0 ends on malformed input and the lane is
       released. Task B is opened on lane 3 through link 1. Replayed DATA frames of
       A then arrive on link 0 with a valid CRC and sequence number and are written
       into B's stream.
     - high
     - The distributor writes a frame only if the lane is owned by the frame's
       link and tag and still accepts data. Any other frame is discarded and its
       units are returned on the link that sent it.
     - Murphi message model, lane reopened by the other link while frames of the
       old task are in flight. ``task_mgr`` unit testbench
       (``tb/unit/task_mgr``). Top-level case of the same sequence: not yet
       written.
   * - S4
     - A lane's result FIFO is full behind a paused port (33.6 ms), or behind
       eight lanes on one port (98.4 µs). Its link clock stops. The planned abort
       waits for FIFO space for its error datagram before the link is reset, 300
       times over the 100 µs limit.
     - high
     - Each lane has a reserved slot for its abort datagram. The abort completes
       when the slot is written, and link recovery starts at once. The abort
       datagram is sent later in order.
     - Top-level case stopping a link clock while its lane waits behind a full
       port: not yet written.
   * - S5
     - A link clock that chatters on noise, or drops to a few MHz, still toggles
       within every 2 µs, so the link is never declared lost. Retraining on bad
       CRCs cannot succeed and had no path to an abort.
     - high
     - ``link_monitor`` measures each SCLK against ``clk_ref`` and declares the
       link lost outside 125 MHz ± 5 %, with a measuring window of at most 49 µs
       inside the 100 µs budget. Every retrain starts a new epoch, which aborts
       the link's tasks.
     - Top-level cases with a slowed and a noisy link clock: not yet written.
       ``link_monitor`` unit test: not yet written.
