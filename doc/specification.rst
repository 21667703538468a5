=====================================
rancor-qf query-filter card
=====================================

.. |pending| replace:: **[pending]**

.. contents::
   :depth: 2

Design
======

The card sits in a storage server between the drive controller and the rack
network. It is built on one LFE5U-85F in the CABGA381 package. The first release
closes at speed grade 8 and the second at grade 7 with the same pins, clocks and
rates.

The drive controller sends file blocks and task messages over two
source-synchronous LVDS links. Each link has eight data pairs, a frame pair and a
clock pair in the controller-to-card direction and one return pair in the
card-to-controller direction. A task names a file in the delimited text format or
in the columnar format, up to eight predicates, a 256-bit truth table over the
predicate results, a projection mask and a destination. Eight filter lanes parse
the blocks, evaluate the predicates and project the matching rows. Four RGMII
ports send the projected rows as UDP/IPv4 datagrams to the task's compute node. A
BMC configures the card and reads its counters over an SPI register port, which
also reaches the PHYs over MDIO and the configuration flash.

Every multi-byte field in this document is little-endian unless it is stated to be
in network order. Byte 0 of a word is bits [7:0].

.. list-table:: Units
   :header-rows: 1
   :widths: 14 6 22 58

   * - Unit
     - Count
     - Clock
     - Function
   * - ``link_io``
     - 2
     - ``linkN_eclk``, ``linkN_sclk``
     - LVDS input buffers, DELAYF per pair, ECLKSYNCB, CLKDIVF, IDDRX2F, the
       return pair through ODDRX1F
   * - ``link_rx``
     - 2
     - ``linkN_sclk``, ``clk_core``
     - Training, word alignment, framing, CRC, sequence check, ACK and NAK,
       frame buffer, return queue, per-lane return tables, return messages
   * - ``link_monitor``
     - 1
     - ``clk_ref``
     - Clock-loss and frequency monitors of both link clocks and the four RXC
   * - ``task_mgr``
     - 1
     - ``clk_core``
     - Task open and end, lane ownership, the 2-to-8 distributor, aborts, the
       per-link return tables (``task_ret``)
   * - ``lane_fifo``
     - 8
     - ``clk_core``
     - 4 KiB lane input buffer with the per-frame charge record
   * - ``text_loader``
     - 1
     - ``clk_core``
     - Descriptor store and slot table loads for the text front ends of all lanes
   * - ``text_fe``
     - 8
     - ``clk_core``
     - Separators, terminators, quotes, field index, keys, steering, slot results
   * - ``col_fe``
     - none
     - ``clk_core``
     - Columnar header and metadata, row-group ring, column streams. Built and
       tested as a unit, not instantiated in this release
   * - ``pred_check``
     - 8
     - ``clk_core``, ``clk_tx``
     - Truth table, projection, datagram build, result FIFO, lane counters
   * - ``result_send``
     - 8
     - ``clk_tx``
     - Reads the lane's result FIFO and hands whole datagrams to the stager's
       queue of the lane under credits (section `Unit boundaries`_)
   * - ``udp_mac``
     - 4
     - ``clk_tx``, ``rxcN``
     - UDP/IPv4/Ethernet framing, FCS, RGMII, in-band status, PAUSE, ARP reply
   * - ``mgmt``
     - 1
     - ``clk_core``
     - SPI register port, registers and counters, MDIO master, flash update

A lane is one ``lane_fifo``, one ``text_fe`` and one ``pred_check``. A task uses
the front end of its format.

The columnar front end is not in this release's image, so the requirement to
filter the columnar format is not met. A columnar task is accepted and ends as
malformed input with error 15, in one datagram with END and ERROR set and no row
data. ``col_fe`` exists as a unit and matches the reference model, but at 7,357
logic cells and 5 block RAMs per lane it does not fit beside the text front end
(section `Resource budget`_). The planned way in is to share the slot comparators
between the two front ends.

Link physical layer
===================

Each link carries a 250 MHz forwarded clock and nine pairs at 500 Mb/s, the eight
data pairs and the frame pair, with a bit on each clock edge. The controller
center-aligns data to the clock. Every pair is LVDS at 2.5 V.

Bit time *t* carries one byte across the eight data pairs. Pair *k* carries bit
*k* of that byte. Four bit times make one 32-bit word, and the byte of bit time 0
is byte 0 of the word (bits [7:0]).

The clock pair drives an ECLKSYNCB at 250 MHz, and a CLKDIVF divides it by two to
give ``linkN_sclk`` at 125 MHz. Each data pair and the frame pair pass through a
DELAYF and an IDDRX2F, which delivers four bits per pair per SCLK cycle with Q0 the
earliest. One link therefore delivers 36 bits per SCLK cycle, of which 32 are data.
The ECLK stop and divider reset sequence of ECP5 and ECP5-5G High-Speed I/O
Interface (section on generic DDR X2 receive interfaces) runs from ``clk_ref`` at
power-up and after every link clock loss, because ``clk_ref`` keeps running when
the link clock does not.

Word alignment
--------------

The frame pair carries 1, 1, 0, 0 in bit times 0 to 3 of every word. On the first
word of a link frame (start of frame) it carries 1, 1, 1, 0. The 0-to-1 transition
of the frame pair marks bit time 0. The receiver keeps the previous nibble of every
pair, so it can rotate the 8-bit window to any of the four bit positions.

Alignment is lost when the frame pair shows neither pattern on four consecutive
words.

Training
--------

During training every data pair and the frame pair carry 1, 1, 0, 0 on every word,
which is the data word 0x0000FFFF. The controller sends the training pattern
whenever the last return message it took reports the link state TRAINING, and
whenever it has no valid return messages.

The receiver sweeps the DELAYF of each pair over its 128 taps, finds the widest
window of taps in which the captured nibble is stable and correctly shaped, and
parks the pair at the center of that window. It then aligns the word and reports
link state UP. The tap step is about 25 ps (ECP5 and ECP5-5G Family Data Sheet,
section on the input delay), so 128 taps span 3.2 ns, more than the 2 ns unit interval.

The nine pairs of a link are trained together in these steps:

#. Every delay is held at tap 0 for 2,048 SCLK cycles, which gives the controller
   time to see the TRAINING state and send the pattern.
#. For each tap from 0 to 127 the receiver waits 8 SCLK cycles and then samples
   the nibble of each pair for 64 cycles. A tap is good for a pair when the nibble
   is the same in all 64 samples and is a rotation of 1, 1, 0, 0.
#. Each pair keeps the widest run of consecutive good taps with the same nibble.
   Of two runs of equal width the later one is kept. A run ends at tap 127, so a
   window never wraps the tap range.
#. If the widest run of any pair is shorter than 12 taps, the whole sequence
   starts again at step 1.
#. Every delay is reloaded to tap 0 and moved up one tap every 4 SCLK cycles
   until it reaches the center of its run, the last tap of the run less
   floor((width - 1) / 2). Only upward moves are used.
#. The frame pair takes the bit offset, 2 to 5 in a window of 12 bits, at which
   it shows 1, 1, 0, 0, the lowest one if several match. Each data pair takes the
   matching offset from two bit times ahead of the frame pair to one bit time
   behind it, so a pair parked one bit time away still lines up. If a pair finds
   no offset, the sequence starts again at step 1.
#. When the offsets have held for 64 words in a row, the link reports UP.

.. list-table:: Training figures
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Samples per tap and stability criterion
     - 64 samples after 8 cycles of settling, all equal and a rotation of 1100
   * - Minimum window accepted per pair
     - 12 taps, about 300 ps
   * - One training attempt, pattern present to link UP
     - about 96 µs

One attempt takes 2,048 cycles of hold, 128 × 73 = 9,344 cycles of sweep, at most
4 × 127 = 508 cycles of parking and 64 words of alignment, about 12,000 SCLK
cycles or 96 µs.

Retraining
----------

The receiver retrains on any of these events:

* alignment lost (four consecutive words with a wrong frame pattern),
* 16 frames with a bad CRC without a good frame between them,
* link clock loss (section `Link loss and port down`_),
* a CTRL frame whose payload byte 0 is 1.

Every retrain starts a new epoch and is a link loss for the tasks of that link.
The epoch is the previous epoch plus one, modulo 256. The epoch register is
initialized to 0 by configuration and is not cleared by the link domain reset, so
the epoch after a link reset always differs from the one before it.

Link frames
===========

A link frame is two header words, the payload padded with zero bytes to a
multiple of four bytes, and a CRC word. Idle words (frame pair 1, 1, 0, 0, data
don't care) may be sent between frames, and frames may also follow each other
without idle words.

.. list-table:: Frame header
   :header-rows: 1
   :widths: 15 15 70

   * - Word
     - Bits
     - Field
   * - 0
     - [3:0]
     - Type
   * - 0
     - [6:4]
     - Lane 0 to 7
   * - 0
     - [7]
     - 0
   * - 0
     - [17:8]
     - Payload length in bytes, 0 to 512
   * - 0
     - [23:18]
     - 0
   * - 0
     - [31:24]
     - Epoch
   * - 1
     - [15:0]
     - Sequence number
   * - 1
     - [31:16]
     - Task tag

.. list-table:: Frame types
   :header-rows: 1
   :widths: 10 12 78

   * - Type
     - Name
     - Payload and meaning
   * - 1
     - DATA
     - File bytes of the task on the named lane, 0 to 512 bytes
   * - 2
     - OPEN
     - Task descriptor, 448 bytes (section `Task descriptor`_)
   * - 3
     - END
     - No payload. End of the task's data
   * - 4
     - CTRL
     - Link control. Payload byte 0 equal to 1 requests a retrain
   * - 0, 5 to 15
     - invalid
     - Discarded as a sequence error

The last word of a frame is the CRC-32 of IEEE 802.3 (reflected, initial value
0xFFFFFFFF, final exclusive-or 0xFFFFFFFF, the function ``zlib.crc32``) over header
bytes 0 to 7 and the padded payload. It is stored little-endian. The CRC of the
nine ASCII bytes ``123456789`` is 0xCBF43926.

A frame whose header has a length above 512 cannot be delimited. The receiver
treats it as a frame with a bad CRC and looks for the next start of frame. A start
of frame inside a frame is treated the same way, and both set NAK. CTRL frames are
accepted and acknowledged but are not passed to the task manager. A frame
with a good CRC and an invalid type or a nonzero reserved header bit is discarded
as a sequence error. Payload bytes of an END frame, and payload bytes after byte 0
of a CTRL frame, are ignored. A CTRL frame without payload requests nothing.

Acceptance and go-back-N
------------------------

The receiver keeps ``ack``, the next expected sequence number, and a NAK flag. A
frame is accepted when all of the following hold:

* its CRC is good,
* its epoch equals the current epoch,
* its sequence number equals ``ack``,
* its type is valid and its reserved header bits are 0,
* the frame buffer has room for the whole frame.

An accepted frame increments ``ack`` (modulo 65,536) and clears NAK. Every other
frame is dropped. A dropped frame sets NAK if it has a bad CRC, or if it has a good
CRC and the current epoch but a wrong sequence number, an invalid type, a nonzero
reserved header bit or no room.
A frame with a wrong epoch is dropped without setting NAK. Only accepted frames are
passed to the task manager, and a frame is passed only after its CRC word has been
checked, so the core never sees a frame that could still be rejected. The task
manager drops, in addition, every frame whose header epoch is not the current
epoch of its link as seen in ``clk_core``.

Controller rules
----------------

The controller is not part of the card, but the card depends on it, and the
testbench's link controller model follows these rules.

* Sequence numbers start at 0 in every epoch and increment by one per frame sent
  for the first time.
* A frame is kept until it is acknowledged cumulatively (a return message carries
  an ``ack`` beyond it). Fewer than 65,536 frames of a link may be
  unacknowledged, because with a full window of 16-bit sequence numbers a replay
  after the wrap is taken as new.
* On a NAK, or after 10 µs without progress of ``ack`` while frames are
  outstanding, the controller resends every unacknowledged frame in order,
  starting at ``ack``. It starts at most one replay per value of ``ack`` reported
  with NAK set.
* A replayed frame reuses the credits charged when it was first sent.
* DATA frames for lane *L* on link *N* are sent only within the credit window
  (section `Credits`_), and only for a task that the controller opened on lane *L*
  through link *N*.
* An OPEN for lane *L* is sent only after the previous task on *L* has reported a
  final state (DONE, ERROR or ABORTED) or the lane reports IDLE. An OPEN may still
  be refused (REFUSED, cause 0) while a task of an older epoch drains, and the
  controller then retries it.
* A new task on (link, lane) gets a tag other than the one that the lane report of
  that link shows.
* A return message is taken only when it is valid, including the sync word of the
  next message right after it (section `Return pair`_).
* On a new epoch the controller discards every frame of the older epoch, counts
  the new epoch's credits from zero and sends nothing more for the tasks of that
  link. For each such task it waits for a report of its lane with the task's tag.
  DONE, ERROR or ABORTED ends the task with that state, and OPEN means that the
  lane is still flushing. IDLE or another tag means that the card dropped the
  task's OPEN with the old epoch, and the task is lost.

Every return message carries ``ack``, so an acknowledgement reaches the
controller within a 1,048 ns frame, the commit time of the frame buffer, two
384 ns messages, the 64 ns sync word after them and the 1 µs controller reaction,
about 2.9 µs. The 10 µs replay
timeout is well above that, so it does not fire while an acknowledgement is on its
way.

Credits
-------

Each pair of link and lane has its own credit count of 64 units of 64 bytes,
which is the 4 KiB lane input buffer. A DATA frame charges ceil(length / 64) units.
A DATA frame with no payload charges one unit. OPEN, END and CTRL frames charge
nothing.

The controller may send a DATA frame for lane *L* on link *N* only if
``units_charged(N, L) - units_returned(N, L) + charge <= 64``.

The card records the charge of every DATA frame that it accepts, together with the
link and the epoch, and returns exactly those units exactly once, at the first of
these events:

* the frame's last byte is read from the lane input buffer by the front end,
* the frame is flushed from the lane input buffer (abort or malformed input),
* the distributor discards the frame because the lane is not owned by that link and
  task tag, or no longer accepts data.

Returned units are reported as a cumulative 16-bit count per link and lane. On a
new epoch both sides reset the counts of that link to zero. The card never reports
units of a frame of an older epoch in a newer epoch. A credit return is never
dropped except when it belongs to an older epoch. Its producer waits while the
return queue of its link is full.

In ``task_mgr`` the returns of each (link, lane) collect in a pending count of
7 bits, tagged with the epoch of the frames they belong to. A drain of an entry
leaves the units of the same cycle in it, because clearing the entry on drain
loses them and stops the links. Units of another epoch are dropped at this table
and again in ``link_rx``.

A frame occupies ceil(length / 8) 64-bit words of the lane input buffer, and
ceil(length / 8) is at most 8 × ceil(length / 64), so the units charged always
cover the space a frame takes. Every frame in the buffer holds at least one unit,
so the charge record needs at most 64 entries per lane. The lane buffer holds
64 units of data and one more entry for the end of the task, because END charges
no credit and must still find room.

Return pair
-----------

Each link's return pair is driven by an ODDRX1F on ``linkN_sclk`` at 250 Mb/s,
from a fabric register that drives nothing else and delays the message by one SCLK
cycle.
Because SCLK is derived from the controller's own forwarded clock, the return pair
is mesochronous with the controller, which must find the bit phase itself. The
pair carries back-to-back 96-bit messages, least significant bit first.

.. list-table:: Return message
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - Sync word 0xA53C
   * - [23:16]
     - Current epoch
   * - [39:24]
     - ``ack``, the next expected sequence number
   * - [40]
     - NAK
   * - [42:41]
     - Link state: 0 TRAINING, 1 UP
   * - [43]
     - 0
   * - [46:44]
     - Lane *L* reported by this message
   * - [47]
     - 0
   * - [63:48]
     - Units returned for this link and lane *L*, cumulative
   * - [79:64]
     - Task tag of lane *L* as seen by this link
   * - [82:80]
     - Lane state as seen by this link (table below)
   * - [87:83]
     - Cause, an error code (section `Error codes`_), or 0
   * - [95:88]
     - CRC-8

.. list-table:: Lane states on the return pair
   :header-rows: 1
   :widths: 10 15 75

   * - Code
     - State
     - Meaning
   * - 0
     - IDLE
     - No OPEN for this lane through this link since the last core reset
   * - 1
     - OPEN
     - The task with this tag owns the lane
   * - 2
     - DONE
     - The task ended normally and its port has sent every datagram
   * - 3
     - ERROR
     - The task ended on malformed input (cause is the error code) and its port
       has sent every datagram
   * - 4
     - ABORTED
     - The task was aborted (cause 16 or 18) and the lane is released
   * - 5
     - REFUSED
     - The OPEN with this tag was refused. Cause 17 means the descriptor was
       invalid, cause 0 that the lane was owned

The tag and state of lane *L* on link *N* belong to the last OPEN received for *L*
through *N* since the last core reset. They survive a link-loss epoch, so that the
controller can see the end of a task that the loss aborted. The report keeps the
old tag with OPEN while the lane flushes and shows ABORTED with cause 16 once the
lane is released. A core reset clears every report to IDLE, because the lanes are
then idle. Only credit returns of an older epoch are stale. The states reach the
return queue through a table per link, which a scanner visits one lane per cycle.
A link reset empties the return queue, and a state that was in it would otherwise
never be sent again. The table therefore queues the state of every lane written
since the last core reset once more whenever ``link_lost`` of its link falls, which
follows every link reset.

The CRC-8 uses polynomial 0x07, initial value 0xFF, no reflection and no final
exclusive-or. It covers bits [87:16] as nine bytes taken in ascending order (bits
[23:16] first), each byte entering the CRC most significant bit first. The CRC of
``123456789`` is 0xFB. A message is valid when its sync word, CRC and reserved bits
are right and the sync word of the next message follows it directly, in bits 96 to
111 counted from its start. The controller takes only valid messages, so it acts on
each message 16 bit times (64 ns) after its last bit.

Messages report lanes 0 to 7 in rotation, and every message carries the current
epoch, ``ack``, NAK and link state. A message lasts 96 × 4 ns = 384 ns, so every
piece of state is repeated every 3.072 µs. The return pair carries state, not
events, so a lost or corrupted message loses nothing. While the link is TRAINING
the messages keep flowing with the lane fields set to 0. While the link domain is
in reset or its clock is lost the return pair sends no valid message.

A link reset or a stopped link clock cuts the message in progress short. The pair
holds the last bit sent while the clock is stopped and goes to 0 once the link
domain is in reset. ``link_ret`` starts from an empty shift register when the link
domain leaves reset, so at least 96 bits of 0 precede the first sync word after a
reset. After a cut the pair therefore never rises from 0 to 1 before that sync
word. The sync word ends with a 0 and then a 1 as sent (bits 14 and 15), so no bit
after a cut can complete a sync word, and a cut message is never valid. When the
cut falls in the next message's sync word, the whole message before it is lost as
well. The non-zero initial value of the CRC also makes a message cut in its sync
word or epoch fail its own CRC.

A stop of the link clock shorter than about 1.2 µs resets nothing, because the ECLK
stop and divider reset sequence restarts only after 32 ``clk_ref`` cycles (1.28 µs)
without an edge of SCLK divided by 16, and the monitor waits 2 µs. The message in progress then
resumes when the clock returns, and a controller sampling with its own clock sees
it stretched, its last bit repeated for the length of the stop. A stretch of 1 to 15
bits never puts a sync word at bit 96, because 0xA53C does not overlap itself, but a
longer one can, from the message's own fields (section `Known issues`_).

Protocol model check
--------------------

The frame and return protocol of this section was model-checked in Murphi at
small sizes before the RTL of ``link_rx`` and ``task_mgr`` was written. The
message model (``formal/murphi/link_protocol.m``) covers the messages of
controller and card, including corruption and loss in both directions, replay,
credits, task open and end, ownership by link and tag, port down, link loss and
core reset. The pipeline model (``formal/murphi/credit_pipeline.m``) follows the
sequence and credit pipeline of ``link_rx`` and ``task_mgr`` cycle by cycle, with
the frame buffer and the return queue as its only stalls. ``make model`` runs
both. Each run checks ownership, order, the lane buffer and credit bounds, and that
every task can end with every unit returned.

.. list-table:: Model-check runs (Rumur 2025.02.02)
   :header-rows: 1
   :widths: 22 12 14 28 12 12

   * - Run
     - Links, lanes
     - Sequence, window
     - Faults
     - States
     - Time
   * - ``proto_one_lane``
     - 1, 1
     - 2 bits, 3
     - corruption, loss, time-out, message loss, port down, one link loss
     - 2,778,314
     - 77 s
   * - ``proto_core_reset``
     - 1, 1
     - 2 bits, 3
     - as above, one link loss or core reset, no port down
     - 1,807,897
     - 51 s
   * - ``proto_two_links``
     - 2, 1
     - 3 values, 2
     - none, frames may be delayed
     - 583,003
     - 28 s
   * - ``proto_two_links_loss``
     - 2, 1
     - 3 values, 2
     - link 0 corruption, loss, time-out, one link loss
     - 4,198,104
     - 150 s
   * - ``proto_two_lanes``
     - 1, 2
     - 2 bits, 3
     - corruption, loss, time-out
     - 2,958,221
     - 127 s
   * - ``pipe_one_lane``
     - 2, 1
     - 2 bits, 2
     - none
     - 180,799
     - 67 s
   * - ``pipe_link_loss``
     - 2, 1
     - 2 bits, 2
     - one link loss
     - 195,696
     - 74 s

Every run passes, and each of 13 planted faults is caught with its expected
error. The models forced these rules, which are stated in their sections:

* Lane reports survive a link-loss epoch and a core reset clears them
  (section `Return pair`_). Cleared at the new epoch, as first written, the
  controller cannot tell when the aborted task's lane is released, and its next
  OPEN is refused.
* After a core reset the task manager accepts no OPEN of a link until that link's
  epoch has moved on, and always drops a frame of another epoch. Otherwise an OPEN
  accepted just before the reset opens a lane that the controller then opens again.
* Fewer than 65,536 frames of a link are unacknowledged (section
  `Controller rules`_).
* Once a lane has ended, the distributor discards later frames of its task and
  returns their units, and the lane is released without waiting for END
  (section `Task lifecycle`_).
* Ownership is checked on every beat against the owner table as it stood at the
  start of the cycle, not once per frame at its header.
* The units of a frame are returned by whichever stage disposes of its last beat,
  also for a frame that is partly written and partly discarded.
* The credit table keeps the units that arrive in the cycle of a drain, and drops
  units of another epoch (section `Credits`_).
* The lane buffer has one entry beyond its 64 units for the end of the task.

The models leave out the CTRL retrain and the retrain on bad CRCs (both covered as
a link loss), the refusal of an invalid descriptor, more than one link loss or core
reset per run (so the epoch never wraps), and training started by a lack of valid
messages. Frames carry units and an index instead of bytes, and the sizes are cut
to those in the table. The pipeline model has one clock, one-cycle crossings, no
frame corruption and an immediate return path. It was not updated for the registered
unit boundaries, so the stages between the frame buffer, the task manager and the
lanes, and the release on the end marker, are not in it. Each counterexample is a case of
the top-level testbench (``reopen_loss``, ``reset_open``, ``late_frames``,
``inflight``, ``table_events``, ``loss_units``, ``seq_wrap``, ``flush_units``,
``leftover``). The record of the runs is ``runs/model-check.md``.

Tasks
=====

Task descriptor
---------------

The payload of an OPEN frame is the 448-byte task descriptor. Bytes marked 0 are
reserved. They are sent as 0 and ignored by the card, like flag bits 1 to 7.

.. list-table:: Task descriptor
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0
     - Format: 0 delimited text, 1 columnar
   * - 1
     - Egress port 0 to 3
   * - 2
     - Separator byte (text)
   * - 3
     - Terminator byte (text)
   * - 4
     - Quote byte (text)
   * - 5
     - Flags. Bit 0 enables quoting
   * - 6 to 7
     - 0
   * - 8 to 13
     - Destination MAC address, byte 8 first on the wire
   * - 14 to 15
     - 0
   * - 16 to 19
     - Destination IPv4 address, byte 16 first on the wire
   * - 20 to 21
     - Destination UDP port
   * - 22 to 23
     - Source UDP port
   * - 24 to 55
     - Truth table, 256 bits. Bit *i* is byte *i* / 8, bit *i* mod 8
   * - 56 to 63
     - Projection mask, 64 bits. Bit *c* projects column *c*
   * - 64 + 48 *s*
     - Predicate slot *s*, *s* = 0 to 7 (table below)

.. list-table:: Predicate slot
   :header-rows: 1
   :widths: 15 85

   * - Offset
     - Field
   * - +0
     - Column 0 to 63
   * - +1
     - Operator: 0 off, 1 ``==``, 2 ``!=``, 3 ``<``, 4 ``>``, 5 ``<=``, 6 ``>=``
   * - +2
     - Type: 0 string, 1 decimal, 2 date, 3 int32, 4 int64, 5 decimal64, 6 date32.
       Types 1 and 2 are for text tasks, types 3 to 6 for columnar tasks
   * - +3
     - For a decimal, the scale (fraction digits, 0 to 15). For a string, the
       length of the constant (0 to 32)
   * - +4 to +7
     - 0
   * - +8 to +15
     - Constant in key form (section `Keys`_), 64 bits
   * - +16 to +47
     - String constant, the first *length* bytes are used

A descriptor is invalid, and its OPEN is refused with cause 17, if any of these
holds, in any slot, also one whose operator is off:

* the OPEN payload is not 448 bytes long,
* the format is above 1 or the egress port above 3,
* the operator is above 6, the type above 6 or the column above 63,
* a text task has a slot of type 3 to 6, or a columnar task a slot of type 1 or 2,
* a decimal slot has a scale above 15, or a string slot a length above 32,
* a text task has a separator equal to its terminator, or has quoting enabled with
  a quote equal to its separator or terminator.

The task manager writes the descriptor into the lane as 56 words of 64 bits
(``cfg_addr`` 0 to 55, word *w* holding bytes 8 *w* to 8 *w* + 7) and then pulses
``task_open``, both in the lane beats of section `Unit boundaries`_.

Task lifecycle
--------------

A lane is owned by the pair (link, tag) from an accepted OPEN until the lane is
released. The tag is bits [31:16] of the OPEN frame's header word 1. The life of a
task on lane *L* through link *N* is:

#. OPEN arrives. If *L* is owned, the OPEN is refused with cause 0 and the owner is
   not affected. If the descriptor is invalid, it is refused with cause 17. Either
   way the link's view of *L* becomes (tag, REFUSED, cause). Otherwise *L* becomes
   owned by (*N*, tag), the descriptor is written and the view becomes (tag, OPEN).
#. DATA frames for *L* are written into the lane input buffer if *L* is owned by
   (*N*, tag of the frame) and still accepts data. Any other DATA or END frame for
   *L* is discarded, and the units of a discarded DATA frame are returned on the
   link that sent it.
#. END marks the end of the task's data. The lane accepts no further data.
#. The lane processes its input. The task ends when the front end has processed
   the end of the data, or at the first malformed byte (the rest of the input is
   flushed, its credits are returned, and frames of the task that still arrive
   are discarded by the distributor with their units returned).
#. The final datagram (END, possibly ERROR) is closed and queued.
#. When the task's end marker has left the lane input buffer and its port has
   confirmed every datagram of the task (section `Lane release`_), the lane is
   released and the link's view becomes (tag, DONE) or (tag, ERROR, code). A task that ended on an error or an abort does not wait for its
   END frame.

An abort (section `Link loss and port down`_) replaces steps 3 to 6 and ends with
(tag, ABORTED, cause). Frames of one task arrive in sequence order through one link,
so the bytes of a task enter its lane in order. Frames of a task that has ended, or
of another task that names the same lane, never enter the lane. In particular
frames of an aborted task that are replayed after its lane was reopened by the
other link are discarded by the owner check.

Every datagram descriptor carries the destination and egress port of its task,
fixed when the datagram is closed, so a datagram that waits in the result FIFO
leaves on its own task's port with its own task's destination.

Distributor
-----------

The task manager reads both links' frame streams at 64 bits per core cycle each.
Frames of one link are handled in order. Each lane takes the bus of the link that
owns it, a 2-to-1 choice per lane, so the two links never write the same lane and
the distributor is a switch without contention for data. The ownership check is
made on every beat against the owner table as it stood at the start of the cycle.

The owner table is the one shared resource, and these rules decide between
requests that meet on it:

* When both links present an OPEN for the same free lane, the OPEN of link 0 is
  accepted if its header has been at the head of its stream for a cycle. Otherwise
  the order is free. The OPEN that loses is refused with cause 0.
* Releases are granted one at a time, the lowest lane first.
* An OPEN decided in the cycle in which its lane is released still sees the lane
  owned and is refused with cause 0, because the owner table takes the release one
  cycle later. The controller opens a lane only after its release has been
  reported, so this does not happen in service.
* An OPEN is refused with cause 0 when the lane is owned and with cause 17 when
  the descriptor is invalid or its payload is not 448 bytes.

After a core reset the distributor accepts no OPEN from a link until that link's
epoch has moved on, and it drops every frame whose header epoch is not the link's
current epoch. Frames of the old epoch may still wait in the frame buffer after the
reset, and they are dropped when they reach the head.

Keys
====

A slot's result is ``op(key(field), constant)``, where keys are compared as
unsigned numbers. Every key keeps the order of the values it encodes, so one
unsigned comparator serves every type. A slot whose operator is off gives 0. A
NULL field gives 0 for every operator, including ``!=``. A field is NULL when its
column is missing from the row, or when it is empty and the slot type is not
string.

.. list-table:: Keys
   :header-rows: 1
   :widths: 16 84

   * - Type
     - Key
   * - string
     - The field's bytes, compared bytewise unsigned. A proper prefix is less than
       the longer string. The field may have any length and the constant has 0 to
       32 bytes. An empty field is the empty string, not NULL. A quoted field is
       compared without its enclosing quotes and with each doubled quote reduced
       to one.
   * - decimal
     - The number *m* = value × 10\ :sup:`scale` as 15 BCD digits, most significant
       digit in bits [59:56]. For *m* ≥ 0 the key is ``{4'h8, bcd15(m)}``. For
       *m* < 0 it is ``{4'h7, bcd15(999999999999999 - |m|)}``, the nines'
       complement of every digit. Negative zero has the key of zero.
   * - date
     - BCD ``YYYYMMDD`` in bits [31:0], upper bits 0.
   * - int32, date32
     - The value sign-extended to 64 bits with bit 63 inverted.
   * - int64, decimal64
     - The value with bit 63 inverted.

The constant in the descriptor is already in key form, or is the string constant.

Decimal fields
--------------

A decimal field has an optional sign (``+`` or ``-``), then digits, then
optionally a point followed by digits. It must contain at least one digit, so
``12.``, ``.5`` and ``-0`` are valid and ``.``, ``+`` and ``1e3`` are not. Digits
are counted as written, so leading zeros count as integer digits and trailing zeros
as fraction digits. The number of fraction digits must not exceed the scale, and
integer digits plus scale must not exceed 15.

A field of the wrong shape (another byte, a second point, a sign not in first
place, no digit) is malformed with error 6. A field of the right shape with too
many digits is malformed with error 7. A shape error is reported in preference to
a digit-count error. A quoted decimal field is malformed with error 6.

Date fields
-----------

A date field is exactly ``YYYY-MM-DD`` in ASCII digits, with a month of 01 to 12
and a day of 01 to the length of that month, with Gregorian leap years (a year
divisible by 4 and not by 100, or divisible by 400). Years 0000 to 9999 are
accepted. Any other non-empty field, including a quoted one, is malformed with
error 8.

Truth table
-----------

The eight slot results form the vector *v*, where bit *s* of *v* is the result of
slot *s*. A row matches when bit *v* of the truth table is 1. Unused slots are off
and read as 0, so the truth table decides every row from the slots in use.

Delimited text format
=====================

The input of a text task is the concatenation of its DATA payloads up to END. The
task's separator, terminator, quote and quoting flag come from the descriptor.

Rows and fields
---------------

A row ends at an unquoted terminator. The row includes its terminator. Data after
the last terminator at END forms a final row as if it were terminated, unless that
data is empty. A row holds at most 1,024 bytes including its terminator, so a final
unterminated row holds at most 1,023 bytes.

Fields are split at unquoted separators and are numbered from 0. A row holds at most
64 fields (columns 0 to 63).

An empty row is a terminator with no byte since the previous terminator or the
start of the task. It has an empty field 0 and no other field. Its slot results,
and therefore its match, are a constant of the task. Empty rows are evaluated and,
if they match, projected like every other row.

A row with fewer fields than a referenced column has a missing field there. A
missing field is NULL for the predicates and projects as an empty field.

Quoting
-------

Quoting applies only when it is enabled. Otherwise the quote byte is ordinary
data. A field is quoted when its first byte is the quote byte. Inside a quoted field, separators and terminators are data and a
doubled quote is one literal quote. The closing quote must be followed by a
separator, a terminator or the end of the task data.

Projection of text rows
-----------------------

A matching row is projected as its projected fields in ascending column order, each
exactly as in the input (quotes kept), joined by the separator and followed by the
terminator. Every projected row has exactly as many fields as the mask has bits
set. With an empty mask a matching row projects as the terminator alone.

Malformed text
--------------

A malformed byte ends the task. Rows completed before the malformed byte are sent.
The malformed row and everything after it are dropped. Bytes after the malformed
byte are not inspected.

.. list-table:: Malformed text
   :header-rows: 1
   :widths: 8 42 50

   * - Code
     - Case
     - Position of the error
   * - 1
     - A quote in an unquoted field (quoting enabled)
     - The quote
   * - 2
     - A byte other than a quote, separator or terminator after a closing quote
     - That byte
   * - 3
     - END inside a quoted field
     - The end of the task data
   * - 4
     - A row longer than 1,024 bytes including its terminator
     - The 1,025th byte of the row, or the end of the task data for an
       unterminated final row of 1,024 bytes or more
   * - 5
     - More than 64 fields
     - The unquoted separator that would open field 64
   * - 6, 7
     - A malformed decimal field (section `Decimal fields`_)
     - The separator, terminator or end of data that closes the field
   * - 8
     - A malformed date field
     - The byte that closes the field

Decimal and date errors are detected only in non-empty fields that an enabled slot
of that type references. Quote, row-length and field-count errors are always
detected. When two slots of different types reference one field, the lowest-numbered
enabled slot that finds the field malformed decides between 6, 7 and 8. When errors
meet on one byte, a quote error (1, 2 or 3) is reported first, then the key error
(6, 7 or 8) of the field that the byte closes, then error 5, then error 4. A
separator or terminator belongs to the field it closes and carries that field's
index. Among errors on different bytes of one word, the earliest byte is
reported.

Columnar format
===============

The input of a columnar task is a file header followed by row groups until END.
Every value is 4-byte aligned.

.. list-table:: Columnar file header
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Field
   * - 0 to 3
     - Magic ``RQCF``
   * - 4
     - Version, 1
   * - 5
     - *ncols*, 1 to 64
   * - 6 to 7
     - 0
   * - 8 to 8 + *ncols* - 1
     - Type of each column: 0 int32, 1 int64, 2 date32, 3 decimal64, 4 string
   * - to a multiple of 4
     - Zero padding

.. list-table:: Row group
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content
   * - u16
     - Group length in bytes, including these four bytes and the metadata. A
       multiple of 4, at most 4,096
   * - u16
     - Row count, at least 1
   * - *ncols* × u16
     - Byte length of each column's data, then zero padding to a multiple of 4
   * - Column data
     - Each column in turn, starting 4-byte aligned

An int32 or date32 value takes 4 bytes and an int64 or decimal64 value 8 bytes. A
string value is a u16 length *n*, then *n* bytes, then zero padding to a multiple
of 4. A columnar field is never NULL.

A slot's type must match its column's type: int32 with type 3, int64 with 4,
decimal64 with 5, date32 with 6 and string with 0.

Projection of columnar rows
---------------------------

A matching row is projected as its projected values in ascending column order,
exactly as stored, with strings including their length and padding. Nothing
separates the values. A row that projects no byte (empty mask) adds nothing to the
row data and is not counted in any datagram.

Malformed columnar input
------------------------

The header is checked, then the slots and the projection against the header, then
each group as a whole before any of its rows is evaluated. A malformed group sends
none of its rows. Rows of earlier groups are sent.

.. list-table:: Malformed columnar input
   :header-rows: 1
   :widths: 8 92

   * - Code
     - Case
   * - 9
     - Wrong magic or version, *ncols* outside 1 to 64, a type byte above 4, or the
       task data ends inside the header
   * - 10
     - A group length that is not a multiple of 4, above 4,096 or below its own
       metadata, a row count of 0, or the task data ends inside a group
   * - 11
     - A fixed-size column whose length differs from rows × value size, a string
       column whose length is not a multiple of 4, or column lengths plus metadata
       that differ from the group length
   * - 12
     - A string column whose values do not exactly fill its length
   * - 13
     - An enabled slot whose type does not match its column's type
   * - 14
     - An enabled slot or a projected column at or above *ncols*

Errors 13 and 14 are found right after the header, in slot order, with the slots
before the projection.

Result datagrams
================

The projected matching rows of a task form one continuous stream of row data. The
stream is cut into datagrams of exactly 1,456 bytes of row data. Only the last
datagram of the task is shorter, and it carries the END flag, even when it has no
row data. A datagram is sent once it is full, or when the task ends. A row that
does not fit continues in the next datagram, so a row of any length is carried. If
the row data is a multiple of 1,456 bytes, including zero, an END datagram without
row data follows.

The UDP payload is a 16-byte result header followed by the row data, at most 1,472
bytes.

.. list-table:: Result header
   :header-rows: 1
   :widths: 12 88

   * - Bytes
     - Field
   * - 0 to 1
     - Task tag
   * - 2
     - Lane
   * - 3
     - Flags. Bit 0 END (last datagram of the task), bit 1 ERROR
   * - 4 to 7
     - Datagram sequence number within the task, from 0
   * - 8 to 9
     - Byte offset, within this datagram's row data, of the first row that starts
       in it, or 0xFFFF if no row starts in it
   * - 10 to 11
     - Number of rows that start in this datagram
   * - 12
     - Error code if ERROR is set, else 0
   * - 13
     - 0
   * - 14 to 15
     - Bytes of row data in this datagram

A row starts in the datagram that holds its first byte.

Error and abort datagrams
-------------------------

The last datagram of a task that ended on malformed input carries ERROR, END, the
error code and the row data completed before the error.

An abort for link loss (code 16) ends the task with a datagram that has ERROR,
END, the code and no row data. Datagrams already closed are
still sent. The datagram being filled and the task's unsent row data are discarded.
The abort datagram is written into a slot reserved for it in each lane, so it never
waits for result FIFO space, and it follows the task's closed datagrams in order.
For a port-down abort (code 18) no datagram is sent, and the lane's queued datagrams
are flushed.

Ethernet, IPv4 and UDP framing
------------------------------

Each datagram is sent as one Ethernet II frame.

.. list-table:: Frame fields
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - Destination MAC
     - From the descriptor
   * - Source MAC
     - The port's station MAC (register, default 02:00:00:00:00:0\ *p* for port
       *p*)
   * - EtherType
     - 0x0800
   * - IPv4 header
     - Version 4, IHL 5, TOS 0, total length, identification from a per-port
       16-bit counter (0 after reset, plus one per datagram), flags DF (0x4000),
       TTL 64, protocol 17, header checksum, source IP the card IP (register,
       default 10.0.0.2), destination IP from the descriptor
   * - UDP header
     - Source and destination ports from the descriptor, length, checksum over
       the pseudo-header and segment (a computed 0 is sent as 0xFFFF)
   * - Padding
     - Zero bytes after the UDP payload up to 60 bytes before the FCS, not counted
       in the UDP or IP length
   * - FCS
     - CRC-32 of IEEE 802.3

Every frame starts with seven 0x55 bytes and 0xD5, and frames are 16 byte times
apart, and 14 before and after an ARP reply (section `Egress`_). A header-only datagram makes a 58-byte frame, which
gets two padding bytes.

Each port serves the lanes whose head datagram names it, round robin per datagram.
Datagrams of one task therefore leave in order on one port.

Error codes
===========

.. list-table:: Error codes
   :header-rows: 1
   :widths: 8 92

   * - Code
     - Meaning
   * - 0
     - None
   * - 1
     - Quote inside an unquoted field
   * - 2
     - Byte after a closing quote
   * - 3
     - Task data ends inside a quoted field
   * - 4
     - Row longer than 1,024 bytes
   * - 5
     - More than 64 fields
   * - 6
     - Decimal field malformed
   * - 7
     - Decimal field has too many digits
   * - 8
     - Date field malformed
   * - 9
     - Columnar header malformed
   * - 10
     - Row group length invalid
   * - 11
     - Column lengths inconsistent
   * - 12
     - String overruns its column
   * - 13
     - Column type does not match slot type
   * - 14
     - Referenced column absent
   * - 15
     - Columnar format not supported by this release
   * - 16
     - Aborted, link lost
   * - 17
     - Descriptor invalid, OPEN refused
   * - 18
     - Aborted, egress port down
   * - 19
     - Aborted, core reset. Reserved, because a core reset leaves no state that
       could send it (section `Reset of each clock domain`_)

Rates and buffers
=================

Every rate and size of the design is derived once in this section. The core clock
is 100 MHz (10 ns) and the link SCLK and ``clk_tx`` are 125 MHz (8 ns).

Link rate
---------

Eight data pairs at 500 Mb/s carry 500 MB/s per link and 1,000 MB/s on both
links. A frame with 512 bytes of payload is 524 bytes (131 words, 1,048 ns), so
back-to-back maximum frames carry 500 × 512 / 524 = 488.5 MB/s of payload per link
and 977 MB/s on both.

A return message lasts 384 ns and the eight lanes take 3.072 µs.

Distributor rate
----------------

The distributor moves 64 bits per core cycle per link, 800 MB/s, which is 1.64
times the link's payload rate. A 512-byte DATA frame takes one header beat and 64
payload beats (650 ns) against 1,048 ns on the link. The shortest frames keep the
same margin: an END frame is three link words (24 ns) and one beat (10 ns), a DATA
frame of 1 to 8 bytes is four or five words (32 ns or more) and two beats (20 ns).
An OPEN frame is 115 words (920 ns) and writes 56 descriptor words at one per cycle
(560 ns). The distributor never waits on a lane (section `Unit boundaries`_), so the
frame buffer of a link holds little more than the frame that is being checked
(section `Link frame buffer`_).

Lane rate
---------

Each lane must sustain 250 MB/s on any row shape within the limits. Four busy
lanes then take 1,000 MB/s, more than the 977 MB/s of payload on both links.

The front ends take one 32-bit word per core cycle, 400 MB/s, which is 1.6 times
the lane requirement. ``text_fe`` never stalls on row shape, and ``pred_check``
stalls only when a word's projected bytes exceed four (rows whose projected fields
are missing) or its result FIFO is full.

A word can end up to four rows (four terminators), and at most two of them are
non-empty. A non-empty row needs a data byte before its terminator, so two
non-empty row ends in one word are at least two bytes apart and a third would need
a fifth byte. Empty rows have a constant result per task and need no truth-table
read, so ``pred_check`` makes two truth-table reads per cycle and commits up to
four rows per word.

.. list-table:: Rows per cycle
   :header-rows: 1
   :widths: 28 24 24 24

   * - Row shape
     - Rows per cycle at 250 MB/s
     - Rows per word at 400 MB/s
     - Non-empty rows per word
   * - 1 byte (terminator only)
     - 2.5
     - 4
     - 0 (one if the previous word left a row open)
   * - 2 bytes (``a`` and terminator)
     - 1.25
     - 2
     - 2
   * - 3 bytes
     - 0.83
     - 1.33
     - up to 2

For each slot, a word holds at most the end of one field that began in an earlier
word, fields wholly inside the word, and the start of one field. A streaming
comparator handles the first and the last. Fields wholly inside a word are either
two fields of one byte (the word ``a``, terminator, ``b``, terminator on column 0)
or one field of up to three bytes, so two short-field evaluators per slot decide
every word in one cycle.

The ``r1_rate`` case of the top-level testbench measures the lane rate at the
text front end's input. Rows of 1, 2 and 3 bytes are taken at 1.000 word per core
cycle (400 MB/s), and mixed row shapes at 0.924 word per cycle (369.6 MB/s), both
above the required 250 MB/s.

Text front end
--------------

``text_fe`` keeps, for every slot, the constant bytes, a flag for positions past
the constant and the results of a field that ends at and one after each position in
two block RAMs with the same contents, one for byte lanes 0 and 1 and one for lanes 2
and 3, 16 block RAMs per lane. A string or date field takes its result from the entry
of its last content byte, or when it is empty from the entry of position 0, so only a
decimal field end reads an entry of its own. A decimal field end reads an entry of the same tables
addressed by its counts of significant and fraction digits. The entry gives the
result when every digit equals the constant's, or a fixed result when the signs or
the integer digit counts differ. A beat taken on the input at core clock edge *n*
can leave at edge *n* + 11 at the earliest.

One ``text_loader`` serves the eight lanes. It stores each descriptor in one of
two banks of block RAM, so the two descriptors that the task manager can write at
once (one per link) never share a bank, and it writes each slot's table entries
after ``task_open``. With the loader free, a lane takes its first input beat at
most this many cycles after ``task_open``:

.. list-table:: Table load after task open
   :header-rows: 1
   :widths: 60 40

   * - Part of the descriptor
     - Core cycles
   * - Base, with *S* stages at the lane boundary
     - 8 + 2\ *S*
   * - Slot off, or a type other than string, decimal and date
     - 3
   * - String or date slot
     - 40
   * - Decimal slot of scale *s*
     - 42 + 2(16 - *s*)(floor(*s* / 2) + 1)

The base includes the 2\ *S* + 2 cycles of the lane boundary, so it is 10 cycles
with the card's one stage (section `Table loader port`_). The loader writes one table
entry a cycle, through port A of both block RAMs of the slot. Port B only reads, so
its data and write enable pins need no routing. The longest load is 986 cycles
(eight decimal slots of scale 6 or 8), of which the loader itself is busy for at most
982. The loader serves waiting lanes round robin, so when eight tasks are opened at
once a lane waits at most 7 × 982 + 986 = 7,860 cycles (79 µs) before its input
starts. The wait delays only the start of a task, while its lane buffer fills and the
credits hold the controller back.
These bounds are checked by the ``text_fe`` unit testbench, with one stage in each
direction between the loader and the lane.

``pred_check`` loads the task's truth table and projection mask into one block
RAM at task open and holds ``tf_ready`` low meanwhile, for about 38 cycles.

Columnar ring
-------------

The columnar front end holds row groups in a ring of 12 KiB, 64 bits wide, in six
block RAMs, with room for three 4 KiB groups. The writer owns port A. The
prefetcher, which fills a small FIFO per predicate column, and the projector share
port B.

The worst case is a 4,096-byte group of one int32 column, predicated and projected,
with every row matching. Its metadata is 8 bytes, so it holds 1,022 rows. The
prefetcher reads two values per 64-bit read (511 reads) and the projector reads one
value per row (1,022 reads). The 1,533 reads take 15.33 µs at 100 MHz, against
16.38 µs for the group to arrive at 250 MB/s. The third slot covers the credit round
trip, so a run of short groups queues in the ring instead of waiting for a slot to
drain.

Credit window
-------------

The credit round trip is the time from the lane reading the last byte of a frame
to the arrival in the lane buffer of a frame that uses the units it freed.

.. list-table:: Credit round trip
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Charge record to return queue, crossing to SCLK, table update
     - see below
   * - Wait for the lane's turn in the rotation, the message itself and the next
       sync word
     - at most 8 × 384 ns + 384 ns + 64 ns = 3.52 µs
   * - Controller reaction (assumed)
     - 1 µs
   * - Frame on the link, 524 bytes
     - 1.048 µs
   * - CRC check, frame buffer commit, crossing to the core, distributor
     - see below
   * - Total without the two core-side terms
     - 5.6 µs

To keep a lane busy at rate *R*, the controller needs *R* × 5.6 µs of credits in
flight. At the required 250 MB/s that is 1,400 bytes (22 units), and at the front
end's full 400 MB/s it is 2,240 bytes (35 units). The 64-unit window covers the
front end's full rate 1.8 times over, so the two core-side terms may add up to
4.7 µs before a lane at 400 MB/s waits for credits. The registered unit boundaries
take 90 ns of that (section `Credits with stages in flight`_). Each of the terms
includes a clock crossing, whose routed delay is bounded in section `Clock
crossings`_. The ``r1_paced`` case offers rows at 255 MB/s per lane and
fails if the controller ever waits for credits.

Return queue
------------

Every DATA frame gives one credit return, and the shortest DATA frame is three link
words (24 ns), so a link produces at most one return per 24 ns on average. The
return queue is drained at one entry per SCLK cycle (8 ns). A flush can release up
to 64 frames' charges of one lane at once, one per core cycle, which the queue
absorbs or holds back. The queue holds 16 entries of 40 bits in distributed RAM.
Its producers wait while it is full, and returns of the same (link, lane)
meanwhile collect in the pending count of the credit table.

Link frame buffer
-----------------

The frame buffer of each link is written at 32 bits per SCLK cycle and read at 64
bits per core cycle. A frame is published to the core side only after its CRC and
sequence checks pass, so the buffer must hold at least one maximum frame (524
bytes) while it is checked, in addition to frames that wait for the distributor.
The distributor never waits on a lane, and holds a link's frames back only while
an OPEN's descriptor is written, one word per cycle. A frame
that finds no room is dropped and NAKed, and its replay costs one round trip. The
buffer holds 512 words of 64 bits (4 KiB, 2 block RAMs), room for about seven
maximum frames.

The room check and the write pointer are taken in the clock in which the receiver
offers a word, and the block RAM takes the word a clock later from a write enable,
address and data register of its own, so that the route to the block RAM carries no logic. The acceptance decision
comes two clocks after the CRC word, and a commit publishes the frame in the clock in
which its last word reaches the block RAM, as the write pointer of a Gray FIFO does.
The acceptance timing is therefore the same as with a direct write.

Result FIFO
-----------

A lane builds a 1,456-byte datagram in 3.64 µs at 400 MB/s and a port sends one in
12.34 µs (next section), so the result FIFO must hold one datagram being filled and
at least one closed datagram waiting, 2,912 bytes of row data, plus one descriptor
per datagram. A row is written before its match is known, so the FIFO must also
hold a whole undecided row, up to 4 KiB for a columnar row.

The row data FIFO is a ring of four byte-wide block RAMs, 2,048 words of 32 bits
(8 KiB), which holds an open datagram and a whole undecided 4 KiB row. A queue of
16 beats sits in front of the output stages that write it. The descriptor FIFO
holds 8 entries, of which one is always kept free for an abort datagram, the
reserved slot of section `Abort sequence`_. Datagram sequence numbers are counted
on the read side. An entry holds the END flag, the first row offset and the row
count. Every datagram before the last of a task has no error, code 0 and 1,456
bytes, so the error flag, error code and byte count of the last datagram are held
once per lane and read with its entry.

.. list-table:: Egress descriptor, 242 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [127:0]
     - Result header as sent
   * - [175:128]
     - Destination MAC
   * - [207:176]
     - Destination IPv4 address
   * - [223:208]
     - Destination UDP port
   * - [239:224]
     - Source UDP port
   * - [241:240]
     - Egress port

Egress
------

A full datagram is 1,472 bytes of UDP payload, 1,518 bytes of Ethernet frame with
the UDP, IPv4 and Ethernet headers and the FCS, and 1,542 byte times with preamble,
start of frame delimiter and the card's inter-frame gap of 16 byte times. The gap
is the standard 12 byte times and 4 more of the card's own. One gigabit port at 125 MB/s therefore carries
125 × 1,472 / 1,542 = 119.3 MB/s of UDP payload, and four ports 477.3 MB/s. Of
that, the result headers take 1.1 %, leaving 472.1 MB/s of row data. One full
datagram takes 12.34 µs on the wire. The ``r3_egress`` case measures 118.7 MB/s
of UDP payload per port with full payloads.

Each lane's result sender hands its head datagram to the stager's queue of the lane,
the descriptor one 32-bit word at a time and then the row data, before the stager
turns to the lane (section `Result ports`_). The stager writes the UDP payload into the
port's block RAM, through two registers of the port, and sums it together with the
destination IP, the ports and the lengths, once for all four ports. The port
adds the card IP, and for the IPv4 header the identification, during the first header
bytes, and then sends the frame. The port loads the 42-byte header of a datagram or an
ARP reply whole into a shift register in the last preamble cycle and sends it from the
low byte. The two checksums are written into the register after the load, each in the
cycle after it is folded.

The ports sit under the top banks and the stager in the middle of the device, beside the
lane queues, so a port's readiness reaches the stager through two registers, one in the
port and one where it enters the stager. The stager holds a port closed itself for the
two cycles after its own close to it, which the port cannot show yet, so it never stages
into a full buffer (checked by an assertion in ``udp_mac``). The stager can still open a
lane to a port in the three cycles after the port's down state reaches its MAC, and the
port drops that datagram like any other that it holds while it is down (section `Abort
sequence`_). A port becomes ready again two cycles later than its buffer frees, which costs no rate, because the
stager fills a buffer in about 390 cycles while the port sends the other one in 1,542.
The per-datagram overhead of the stager, ten cycles beyond the datagram's words from one
pick to the next, is unchanged by these registers.

Both links therefore run at full rate while the row data stay below 48.3 % of the
link payload (472.1 of 977 MB/s). Above that, result FIFOs fill, lanes stall, lane
input buffers fill and credits stop the controller. No row is lost or reordered
within a task.

Unit boundaries
===============

Every interface between two units is registered where it leaves the one unit and
again where it enters the other, and it is flow-controlled by credits. The sender
counts the free entries of the receiver's buffer and sends only into a free entry,
and the receiver returns an entry as it frees it. No ready signal crosses a unit
boundary in the same cycle, so register stages can be added along a long route
without a change on either side. The stages are ``route_stages`` instances in
``qf_card_top``, *S* of them in each direction of a boundary. This image uses one
(``LINK_STAGES``, ``LANE_STAGES`` and ``RESULT_STAGES``). A stage is reset with its
domain, so a domain reset empties the stages together with the buffers and the
credit counts at both ends. The senders belong beside the buffers they read and the
receivers' entry registers beside the units they feed, but no region constraint
places them yet, and the card is placed by wirelength. The boundary between the
counters and management is described with the counters.

.. list-table:: Boundaries
   :header-rows: 1
   :widths: 19 9 18 18 14 10 12

   * - Boundary
     - Clock
     - Leaves from
     - Enters into
     - Buffer
     - Credits
     - Credit round trip
   * - Link frame buffer to the task manager, one per link
     - ``clk_core``
     - ``credit_send`` beside the frame buffer
     - ``credit_fifo`` in ``task_mgr``
     - 16 beats of 70 bits, distributed RAM
     - 16 beats
     - 5 + 2\ *S* cycles
   * - Distributor to the lane input buffer, with the lane's descriptor and task
       control, one per lane
     - ``clk_core``
     - Lane beat register in ``task_mgr``
     - Entry register in ``lane_fifo``
     - 512 words of 64 bits in block RAM and two read registers
     - The link credits, 64 units of 64 bytes per link and lane
     - Section `Credit window`_
   * - Lane reports to the task manager, one per lane
     - ``clk_core``
     - Registers in ``lane_fifo`` and ``pred_check``
     - Report registers in ``task_mgr``
     - None, every report is taken in its cycle
     - None
     - None
   * - Lane table and task errors of the task manager to management
     - ``clk_core``
     - Status registers in ``task_mgr``
     - Gated ``LANE_STATUS`` copies and the ``task_error`` entry register in
       ``mgmt``
     - None, every event is taken in its cycle
     - None
     - None
   * - Text table loader to the lanes, one copy per lane, and the lane's load
       requests back
     - ``clk_core``
     - Output register of ``text_loader``, request registers of ``text_fe``
     - Bus registers of ``text_fe``, request registers of ``text_loader``
     - None, every item is taken in its cycle
     - None
     - None
   * - Result FIFO read side to the stager, one per lane
     - ``clk_tx``
     - ``result_send`` beside the result FIFO
     - Lane queue in ``udp_mac_top``
     - 16 words of 35 bits, distributed RAM
     - 16 words
     - 6 + 2\ *S* cycles

The credits of the link frame ports and of the result ports cover their round trip
for up to five stages in each direction, so one beat or word per cycle is sustained
with any stage count up to five.

Link frame ports
----------------

The frame buffer's read port keeps its valid and ready, but its ready comes from
the first register of the task manager's input side, a credit sender that belongs
beside the frame buffer. The sender takes a beat when it holds a credit and
registers it, and the stages carry it to the task manager, which registers it on
entry and writes it into a FIFO of 16 entries. The FIFO feeds the head register and
its spare, from which the distributor works, and returns one credit for every beat
that it hands on. The sender's ready is a flop of its own, set from the credits
that the sender holds in the next cycle.

A beat taken at cycle 0 is in the sender's register at cycle 1, in the task
manager's entry register at 2 + *S* and readable in the FIFO at 3 + *S*. If the
head takes it at once, its credit leaves at 4 + *S*, reaches the sender at
4 + 2\ *S*, and the sender takes a new beat on it at 5 + 2\ *S*, which is 7 cycles
with one stage.

Lane beats
----------

The task manager sends each lane one registered beat per core cycle, and the lane
input buffer registers it on entry. A beat carries a word of a DATA frame, a
descriptor word or the end marker, and beside them the task open and the abort, so
that the descriptor, the data, the end and the abort of a task reach the lane in
the order in which the task manager produced them, through the same stages.

.. list-table:: Lane beat, 117 bits
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - The beat holds a word, a descriptor word or the end marker
   * - ``cfg``
     - 1
     - The word is descriptor word ``addr``
   * - ``eot``
     - 1
     - The word is the end marker of the task
   * - ``data``
     - 64
     - DATA payload or descriptor word
   * - ``bytes``
     - 4
     - Valid bytes of a DATA word, 1 to 8, and 0 for the end marker
   * - ``addr``
     - 6
     - Descriptor word index, 0 to 55
   * - ``link``, ``units``, ``frame_last``, ``epoch``
     - 1, 4, 1, 8
     - Charge record of the frame, written with its last word
   * - ``open``, ``tag``
     - 1, 16
     - Task open with the task's tag
   * - ``abort``, ``code``
     - 1, 8
     - Task abort with its error code, 16 or 18

Open and abort keep their place among the words. The lane sees the open one cycle
after the last descriptor word and an abort at the earliest one cycle after the
open, as it did when these were wires, and everything reaches the lane 2 + *S*
cycles after the distributor takes it from the head, 3 cycles with one stage.

The input buffer's entry register has two copies in ``qf_lane``, loaded from the
same beat in the same cycle. The text front end takes its open and abort from one,
with the open of a columnar task already masked, and the predicate checker takes the
descriptor word, the open with its tag and the abort with its code from the other.
Each copy is reset with the unit that it feeds. The copies only split the beat's fanout
across the lane, so every unit sees a descriptor word, an open or an abort in the same
cycle as the input buffer.

The distributor never waits on a lane. A DATA frame enters a lane only if the lane
is owned by the frame's link and tag and still accepts data, and the controller
sends it only within the credit window of that link and lane, so its room in the
lane input buffer was reserved before it was sent. A frame of another link or task
is discarded at the distributor and its units are returned on the link that sent
it. The lane input buffer holds 512 words in block RAM and two more in the
registers of its read side, which stay filled while the block RAM holds a word. The
64 units of the owner's link allow at most 512 words, and each task adds one end
marker, which is charged nothing, so at most 513 entries are held at any time and
a write never finds the block RAM full. A write into a full block RAM, or a charge
record written while all 64 are in use, is a credit fault: a check in ``lane_fifo``,
outside synthesis and active in every testbench, stops the simulation. The
``task_mgr`` unit testbench shows it once with ``+overrun``, in which link 0
ignores its credits and sends 72 units into a lane whose front end does not read.

The next owner of a lane may be the other link, whose units do not count the old
task's words. A lane is therefore released only after its end marker has left the
lane input buffer, read by the front end or flushed, which the lane reports with
``eot_done``. Every task that is released has had its end marker written, after
its END frame, the lane's own end or an abort, and the end marker follows every
word of the task, so the next owner finds the buffer empty and its credits cover
the whole room. An abort flushes the lane input buffer up to the end marker, so
words of the aborted task that are still in the stages when the abort is decided
are flushed with the rest and never reach the next task (R15). The rule costs an
aborted lane up to the 513 cycles of its flush before the release. Without it the
buffer would still not overflow, because a flush removes a word in every cycle and
at most one word arrives per cycle, but the old and the new task would share the
buffer.

The lane reports (``lane_ended``, ``lane_release`` with its status and code,
``eot_done`` and the credit returns of the lane input buffer) leave the lane from
registers and are registered again when they enter the task manager. They are
events that the task manager takes in any cycle, so they need no credits. All of
them take the same stages, so a lane's end always arrives before its release.

Table loader port
-----------------

The text table loader sends every lane its table entries, slot words, settings and
end of load on one bus with a select bit per lane (section `Text front end`_). The
bus leaves ``text_loader`` from its output register, and each lane gets a copy of
its own through *S* stages in ``qf_card_top`` (``LANE_STAGES``, as for the lane beats
and reports), which ``text_fe`` registers on entry.
A copy carries the lane's own select bit, the load tag and the rest of the bus that
a lane reads, 80 bits in all. The other 29 bits of the port are constant or unread
and are removed by synthesis. A lane ignores its copy while its select bit is clear.

In the other direction ``text_fe`` registers the lane's open (``text_open``, which
columnar tasks do not assert), abort (``text_abort``), its ``task_live`` flag
(``text_live``) and its load tag, and the four bits return through *S* stages of one
``route_stages`` instance per lane, so the loader sees them in the lane's order. The
loader registers them on entry. It takes descriptor words only for a lane that it
sees without a live task. The descriptor words themselves still come straight from
the task manager's head registers, because both units sit in the ``tasks`` region.

A lane's open or abort at cycle *e* is in the loader's entry registers at
*e* + *S* + 2, and an item in the loader's output register at cycle *t* is in the
lane's bus registers at *t* + *S* + 1. Every load therefore takes 2\ *S* + 2 cycles
more than with the unregistered port, 4 with one stage.

A copy serves one lane. Only vertically adjacent lanes on one side could share one
(lanes 0 and 2, 1 and 3, 4 and 6, 5 and 7). Their slot tables sit in block RAM rows
24 or 12 tile rows apart, so a shared copy would save 80 flip-flops per stage and
pair but would drive the bus registers of two lanes over that distance, on top of
its route from the loader. The card uses 56 % of its flip-flops (pack of commit
b00baa8) and is limited by routes between units, so the 320 flip-flops that shared
copies would save are not worth the longer nets.

After an abort the loader goes on issuing items for the lane until it sees the
abort, and those items reach the lane's bus registers up to 2\ *S* + 3 cycles
after the abort, 5 with one stage. The lane therefore takes an item only while its own load runs, from
its open to the end of the load, and only when the item carries the tag of that
load. The lane toggles its tag with every open, and the loader reads the tag when it
picks the lane and sends it with every item of the load. Items that arrive after an
abort find no load running, and items of a load that a later open restarted carry
the old tag, so both are dropped on entry and no stale item reaches the tables of a
new task. One tag bit is enough because two opens of a lane are at least 57 cycles
apart at the lane (56 descriptor words and the open), while the items of a load
stop arriving 2\ *S* + 3 cycles after the open or abort that ends it. This holds
for *S* up to 26.

The first descriptor word of a lane's next task must reach the loader no earlier
than *S* + 2 cycles after the lane's abort, when the loader has ended the aborted
load and sees the lane without a live task. Otherwise the word is dropped and the
descriptor store can give the lane a bank that another descriptor is using. The task
manager writes that word no earlier than *S* + 5 cycles after the abort, because the
lane's release leaves the lane at least one cycle after its abort, takes the same
*S* stages, and is registered, granted and turned into a reservation, one cycle
each, before word 0 leaves the head. The requests and the reports both take
``LANE_STAGES``, so this margin of three cycles holds at every stage count. After a
normal end the live flag falls before the task's last beat reaches the predicate
checker, long before the release. The
``text_fe`` unit testbench writes the next descriptor exactly *S* + 2 cycles after
an abort.

Credits with stages in flight
-----------------------------

The units of a frame are returned only when the frame's last word leaves the lane
input buffer, after it has passed every stage, so a word in a stage is always
covered by units that the controller has charged and not yet got back. The stages
lengthen the credit round trip and leave the counts unchanged.

.. list-table:: Added latency with *S* stages, core cycles
   :header-rows: 1
   :widths: 55 15 15 15

   * - Path
     - Without boundaries
     - With *S* stages
     - *S* = 1
   * - Frame buffer output to the task manager's head register
     - 1
     - 4 + *S*
     - 5
   * - Head to the lane input buffer, and to the lane's descriptor, open and abort
     - 0
     - 2 + *S*
     - 3
   * - Lane credit return to the task manager's credit table
     - 1
     - 2 + *S*
     - 3
   * - Lane's open and abort to the table loader
     - 0
     - 2 + *S*
     - 3
   * - Table loader's output register to the lane's bus registers
     - 1
     - 1 + *S*
     - 2

The credit round trip grows by 6 + 3\ *S* core cycles, 90 ns with one stage, which
is taken from the 4.7 µs that the 64-unit window leaves for the two core-side terms
(section `Credit window`_).

Result ports
------------

Each lane's result FIFO is read by a sender of its own, ``result_send`` in
``clk_tx``, which belongs beside the result FIFO. The sender takes the head datagram once
its descriptor is valid and sends it one 32-bit word per cycle, the eight
descriptor words first and then the row data, popping each data word as it sends
it. Every word carries the datagram's egress port and a flag for the last word of
the datagram. The stages carry the words to a queue of 16 entries for the lane
beside the stager, which registers them on entry. The stager picks a lane whose
queue holds the start of a datagram and whose port can take one, and pulls the
words one per cycle whenever the queue holds one. The queue returns its read count,
registered, and the sender compares it with its own count of words sent.

The queues lie between the lanes and the stager, wherever the placer puts them, so
every signal between a queue and the stager leaves from a register. The stager marks the
lane it reads in a register of each queue (``lane_read``), the queue decides its own pops
from it and a register of its fill and registers the word it hands on, and the stager's
entry register takes the OR of the eight queues' words. The port of a datagram is kept in
a register of the queue, written with every word, because a queue holds one datagram at a
time. The sender takes the returned read count straight into a register of its room,
computed for the counts of the next cycle, so its pops start at flops and the credit
round trip keeps its length.

.. list-table:: Descriptor words sent ahead of the row data
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0 to 3
     - The 16-byte result header, with the lane number, byte 13 and the unused flag
       bits filled in by the sender
   * - 4, 5
     - Destination MAC, bytes 0 to 3 and 4 to 5
   * - 6
     - Destination IPv4 address
   * - 7
     - Destination and source UDP port, each byte-swapped, so that the payload sum
       adds them in network order

A word sent at cycle 0 is in the sender's register at cycle 1, in the queue's entry
register at 2 + *S* and in the queue at 3 + *S*. Pulled at once, its entry is in
the returned read count at 5 + *S*, and the sender sends a new word on it at
6 + 2\ *S*, which is 8 cycles with one stage. A lane that waits for the stager has
16 words in its queue when its turn comes.

The sender pops the descriptor only when the stager reports the datagram taken, at
its close, so a datagram leaves the result FIFO exactly when it is in a port buffer.
The lane is released only once the port has sent it (section `Lane release`_). Only one datagram of a lane is
in the queue at a time. The report takes 2 + *S* cycles to the sender, so the first
word of a lane's next datagram is in its queue 7 + 2\ *S* cycles after the close of
the previous one. The stager meanwhile serves other lanes, and one lane alone needs a
datagram per port buffer, every 1,542 cycles.

When the result FIFO is flushed, by a port-down abort or a reset of its read side,
the sender drops the datagram in progress and sends a cancel. The cancel follows
every word already sent through the same stages, so it clears them from the queue
in the cycle after its entry register, and a stager that is staging the lane abandons
the datagram a cycle later without closing it. The sender sends and pops without the
FIFO's descriptor valid, because the FIFO ignores a pop while it follows a flush and the
head descriptor stays valid otherwise until the sender pops it. In the first cycle of a
flush the sender can therefore send one word more, in the same beat as its cancel, and
the queue clears that word with the others. A report of the datagram as taken may
already be on its way back, so the sender sends nothing more until the queue confirms the
cancel, which it does on the return path behind every earlier report.

Lane release
------------

A lane is released only when every datagram of its task has left its port whole,
with the port up and its ``RXC`` running until a guard time after the frame's end. A
port-down that the card sees during the frame or within the guard therefore finds the
task still owned, and the port-down abort ends it ABORTED with code 18 (section
`Abort sequence`_).

``udp_mac_top`` keeps a level per lane in ``clk_tx``, ``lane_confirmed``. It is low
while the stager reads one of the lane's datagrams, while a port buffer holds one, and
after one has left a buffer, whether it was sent, dropped or cut by a port reset, until
the port's guard has ended. Each port has one guard for all its lanes, restarted at
every leave and whenever the port goes down. The guard ends when its counter, loaded
with 32, has run out and the port has counted nine ``RXC`` beats since the restart,
or has run out while the port is down. A beat is an edge of a toggle made every 4
``RXC`` cycles and brought into ``clk_tx`` through two flops. The guard must end
between two frames of a busy port, within the 88 byte times (704 ns) of a minimum frame
and its gap, and it ends at most 315 ns after the leave. The guard registers take the
TX reset only, so a port reset counts as a leave of every datagram that the port held. A TX reset holds ``lane_confirmed`` low, so a
lane sees its result FIFO's lost read side before it can be released. ``pred_check``
takes the level through a two-flop synchronizer and releases a draining lane only when
its result FIFO is empty and the level is high.

The level falls at the stager's pick, 15 ``clk_tx`` cycles before the descriptor read
pointer of the shortest datagram moves, and both cross into ``clk_core`` through two
flops. The lane therefore sees itself unconfirmed before it sees its last descriptor
read. A simulation check in ``pred_check`` fails on a descriptor read seen in
``clk_core`` while the lane reads confirmed.

The counter is set by the in-band detection of a link-down, from the PHY's status at the
pins to the MAC.

.. list-table:: Guard time
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - First ``RXC`` edge with the new status, IDDRX1F, ``rgmii_io`` register,
       ``eth_rx`` register and status register (5 ``RXC`` cycles)
     - 40 ns
   * - Two flops into ``clk_core`` and the fault register (4 cycles)
     - 40 ns
   * - Two flops into ``clk_tx`` (3 cycles)
     - 24 ns
   * - Detection, total
     - 104 ns
   * - Frame's end at the pins to ``lane_confirmed`` high, earliest: 10 cycles to
       the leave, the counter's 33 cycles and the output register
     - 352 ns
   * - Margin
     - 248 ns

The beats are set by a stop of ``RXC``, which stops the in-band status with it. The
leave comes 80 ns after the frame's end at the pins. A beat reaches the count 8 to 24 ns
after it is made and is counted when it arrives at or after the leave, and the beats of
a clock within 1 % are 31.7 to 32.3 ns apart.

.. list-table:: RXC beats after the last frame
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time after the frame's end
   * - Ninth beat made, earliest: 80 − 24 + 8 × 31.7 ns
     - 309 ns
   * - Ninth beat made, latest: 80 − 16 + 9 × 32.3 ns
     - 355 ns
   * - ``lane_confirmed`` high, latest: ninth beat, two flops and a settling cycle,
       the count, guard and output registers
     - 403 ns

An ``RXC`` that stops up to 309 ns after the end of a task's last frame, or during the
frame, therefore holds the lane. The stop is detected 2 µs later, the port goes down,
and the task ends ABORTED with code 18. A stop from 355 ns after the frame's end leaves
the task DONE or ERROR, and in between the outcome is free. A shorter stop than the
2 µs of stop detection holds the lane only until ``RXC`` runs again, and an ``RXC``
that runs off frequency does not hold it (section `Known issues`_).

A down seen within the guard restarts it, so the lane stays unconfirmed for at least
264 ns after its MAC sees the down. The port-down abort reaches the lane 50 ns after
the fault register (``task_mgr``'s entry and abort registers and the lane beat), and
that register feeds the ``clk_tx`` synchronizer at the same edge. ``udp_mac_tb`` fails
a lane that reads confirmed within 250 ns of its frame's end at the pins or within
100 ns of its port's down in ``clk_core``. In the top-level ``down_sweep`` case a PHY
link-down 410 ns or more before the lane's release loses the frame, downs up to 140 ns
before the release abort the task, and from 130 ns before it the task ends DONE with
its datagram delivered, which leaves 270 ns between the last loss and the first DONE.

A task's last datagram can wait behind a full frame on the wire and then take its own
frame time, so DONE or ERROR is reported up to two frame times and the guard, 25.1 µs,
after the close of the END datagram, and later while its port is paused. A lane's next
task waits for that report. In ``r8_reopen`` the reopening OPEN is refused 10 times and
accepted at 252.5 µs, and in ``r1_paced`` the second task of link 1 starts 78.3 µs after
the first.

Link loss and port down
=======================

A lost link aborts only the tasks owned by that link, and a port that goes down
aborts only the tasks bound to that port. Every abort completes within 100 µs of
the fault, after which the link resynchronizes without reconfiguration.

Detection
---------

``link_monitor`` runs on ``clk_ref``, which is free running and independent of
every monitored clock. For each link it watches a toggle divided down from SCLK,
and for each port a toggle divided down from RXC. Each toggle is brought into
``clk_ref`` through a two-flop synchronizer.

.. list-table:: Fault detection
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Detected by
   * - Link clock stopped
     - No toggle for 2 µs
   * - Link clock slow, fast or chattering on noise
     - SCLK outside 125 MHz ± 5 % over one measuring window of *W*\ :sub:`link`
   * - Link data lost or corrupted
     - Alignment lost (4 words, 32 ns), or 16 bad CRCs in a row (at most
       16 × 1.048 µs = 16.8 µs), which start a retrain and a new epoch
   * - RXC stopped
     - No toggle for 2 µs
   * - RXC off frequency
     - RXC outside 125 MHz ± 1 % over one measuring window of *W*\ :sub:`rxc`
   * - PHY link down, speed other than 1,000 Mb/s, or half duplex
     - RGMII in-band status, read between received frames

A frequency error that begins inside a window may leave that window's count in
range, so detection takes at most two windows.

A stop holds the clock bad until the end of the window in which the clock restarts,
and that window is judged bad. The clock reads good again only after one whole window
in range, so a port comes up once, 40.96 to 81.92 µs after ``RXC`` restarts, and
counts one transition to down. A link window in which the restart sequence ran keeps
its last verdict instead (below), so a restarted link clock reads good at the end of
the window in which it restarted.

A window of a link in which the ECLK stop and divider reset sequence runs again,
after the link has once been ready, is not judged, and the monitor keeps its last
verdict for it. The sequence stops SCLK and resets the link's dividers, which costs
about five toggle edges, and that would fail a clock that is 3 % slow, inside the
range, every time it relocks, so such a link could never retrain. The sequence runs
again only on a relock after a loss and when SCLK stops, and each of these resets
the link domain, which starts a new epoch and aborts the link's tasks in any case, so
the skipped window never delays an abort. The window of the power-on sequence is
judged. A clock more than about 1 % slow fails it, and the link then trains after the
next window, through a relock whose window is skipped.

.. list-table:: Monitor settings
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - Link clock
     - RXC
   * - Toggle
     - SCLK divided by 32
     - RXC divided by 32
   * - Window *W*
     - 512 ``clk_ref`` cycles, 20.48 µs
     - 1,024 ``clk_ref`` cycles, 40.96 µs
   * - Toggle edges in range
     - 152 to 168 (nominal 160)
     - 317 to 323 (nominal 320)
   * - Stopped
     - 50 ``clk_ref`` cycles (2 µs) without an edge
     - 50 ``clk_ref`` cycles (2 µs) without an edge

The limits are the nominal count ± 5 % and ± 1 %, rounded inward. Every PHY must be
set to send in-band status. A port whose PHY sends none stays down. MDIO polling
is a backup outside the abort budget, because polling four PHYs at 2.5 MHz takes 102.4 µs.

A link is lost while its clock is stopped or off frequency, and while it retrains
after such a loss. A retrain for any reason starts a new epoch, and the task
manager aborts every task of a link on a loss and on a new epoch.

Abort sequence
--------------

On a link loss or a new epoch of link *N*:

#. ``task_mgr`` pulses ``task_abort`` with code 16 to every lane owned by *N*. A
   lane whose final datagram is already closed ignores it, keeps its queued
   datagrams, which are sent, and is released normally unless its port goes down
   first.
#. The lane flushes its input buffer, which returns the units of every frame in it.
   Its front end and datagram build drop the task, the datagram being filled is
   discarded, and the abort datagram is written into the lane's reserved slot.
#. The link domain is reset, the ECLK stop and divider reset sequence runs from
   ``clk_ref``, and the link retrains into a new epoch.

The abort is complete when step 2 has finished on every affected lane. The abort
datagram then follows the task's closed datagrams, which may wait on a paused or
busy port. Its transmission is outside the 100 µs, because the lane's input and
credits no longer depend on it. The lane is released once its port has sent the
abort datagram, as at the end of any task (section `Lane release`_). The controller learns of the abort from the new
epoch, and of the release from the lane report, which keeps the task's tag with
OPEN while the lane flushes and shows ABORTED with cause 16 once it is released.

On port *p* going down:

#. ``task_mgr`` pulses ``task_abort`` with code 18 to every lane whose task is bound
   to *p* and not yet released, whether or not the task has ended, and also when a
   link loss has aborted the task before. A lane takes at most one abort of each code.
#. The lane flushes its input buffer, drops the task, and flushes its queued
   datagrams from the result FIFO, with a waiting abort datagram. No datagram is sent.
#. The lane is released and reports (tag, ABORTED, 18) on its owner's link. A lane
   that has taken a link-loss abort keeps code 16.

A port counts as down for as long as its fault lasts and while it is disabled. A
task opened for a port that is down is accepted and aborted at once with code 18.

A port that is down starts no frame, and the frame on the wire completes. The port
drops both staging buffers in turn while it is down. Every datagram in them belongs to a
task that the port-down aborts, because no lane is released while one of its datagrams
is in a port. The frame that completes on the wire, and a frame that ended within the
guard before the card saw the down, keep their lane unconfirmed until the abort has
reached it, so the task ends ABORTED with code 18 even where the datagram has arrived.

The MAC takes the enable from a synchronizer of its own and starts no frame more
than four ``clk_tx`` cycles after a write that clears it has taken effect. A
disable is neither counted as a transition to down nor reported in ``ALERT``.

The flush returns the units of up to 64 frames through the return queue of the
owner's link. On a lost link that queue does not drain, so credit returns for a
link whose epoch has changed, or that is lost, are dropped on the core side without
waiting. Lane states are kept in the link's lane table and reach the return pair
once the link is up again. An abort therefore never waits for the link it aborts.

Abort time
----------

The steps after detection are the same for every fault. The monitor's output
crosses into ``clk_core`` in 30 ns, ``task_mgr`` registers it on entry and decides the
abort of every affected lane in the next cycle (20 ns), and the abort reaches the lane
in its lane beat 3 cycles later (30 ns with one stage, section `Lane beats`_). The
flush of a lane input buffer does not wait for the data to be read or for the link.
It takes one 64-bit entry per cycle up to the task's end marker, at most the 512
words that the credits allow and the end marker, 513 cycles (5.13 µs), and the lanes
flush side by side.

.. list-table:: Abort time, worst case
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Link frequency fault
     - RXC frequency fault
     - Stopped clock
   * - Detection
     - 2 × 20.48 µs
     - 2 × 40.96 µs
     - 2 µs
   * - Synchronizer into ``clk_ref``, two cycles
     - 0.08 µs
     - 0.08 µs
     - 0.08 µs
   * - Crossing into ``clk_core``, abort decision and lane beat
     - 0.08 µs
     - 0.08 µs
     - 0.08 µs
   * - Lane flush
     - 5.13 µs
     - 5.13 µs
     - 5.13 µs
   * - Total
     - 46.3 µs
     - 87.2 µs
     - 7.3 µs

Corrupted data on a running link clock is found as lost alignment (32 ns) or as
16 bad CRCs in a row (at most 16.8 µs), and the new epoch then aborts the link's
tasks in the same steps, within 22 µs. Every total stays within the 100 µs of the
requirement, the RXC window with the least margin (12.8 µs).

.. list-table:: Abort times measured in the top-level testbench, full list on commit 77d7306
   :header-rows: 1
   :widths: 30 26 22 22

   * - Fault
     - Cases
     - Fault to abort datagram at the PHY
     - Fault to ABORTED report
   * - Link clock stopped
     - ``link_loss``
     - 26.1 and 26.0 µs
     - 121.1 and 121.5 µs
   * - Noise or a 4 MHz clock on the link clock pair
     - ``link_noise``, ``link_slow``
     - 26.1 and 26.0 µs
     - 162.1 to 182.9 µs
   * - Link clock 7 % slow
     - ``link_drift``
     - 75.4 and 50.6 µs
     - 305.4 and 305.8 µs
   * - Link reset from ``RESET``, held and pulsed
     - ``link_reset``, ``link_pulse``
     - 26.1 and 26.0 µs
     - 97.0 to 142.0 µs
   * - Port down
     - ``port_down``
     - none sent
     - 2.3 and 2.7 µs
   * - ``RXC`` stopped
     - ``rxc_stop``
     - none sent
     - 5.4 and 5.8 µs
   * - Port reset from ``RESET``
     - ``port_reset``
     - none sent
     - 2.3 and 2.7 µs
   * - TX reset in mid-traffic, every port down
     - ``tx_reset``
     - none sent
     - 33.0 to 34.2 µs

A link fault is reported ABORTED with code 16 only in the link's new epoch, after it has
trained again, so that report comes after the abort datagram. The times include the wait
for datagrams queued ahead and for the lane's turn on the return pair, which the derived
totals leave out.

The ``link_monitor`` unit testbench checks that fast, slow, noisy and stopped
clocks are flagged and that clocks just inside the limits are not. It also stops a
clock in mid-window and across a window end, and requires the verdict to clear exactly
once, no earlier than one window after the restart. No top-level case places a
frequency fault at its worst phase against the window, so the two frequency totals
above are derived and not measured.

Reset of each clock domain
==========================

Every clock domain has its own active-high reset ``rst_<domain>``, asserted
asynchronously and released synchronously through three flops. No port accepts a
transfer while the logic behind it is in reset. Every internal valid and ready of a
domain is held low while its reset is asserted, and the top-level ports take the
states given below.

The BMC resets one domain alone, or several, through ``RESET`` (interface document,
section on domain resets). A hold bit keeps its domain in reset until it is written
back to 0, and a pulse bit resets its domain for 16 cycles of ``clk_core``. The SPI
port, ``RESET`` and the rest of the management block take ``rst_mgmt``, which comes
from the power-on counter and PLL lock only, so no reset from ``RESET`` reaches the
logic that issued it, and the BMC can always read the register back and release it.

``rst_core`` and ``rst_tx`` reach their flip-flops through registered copies at two
levels (``reset_fanout``): one copy for each lane, link receiver, the task manager, the
table loader, the ports, management and the RXC fault synchronizer, and one copy for each
part of those. A copy is set as soon as its input is set and clears on the next clock
edge, so every part of a domain leaves reset two clock edges after the domain's
synchronizer, and each copy's net stays within its part. In the ports the second level is
a copy for the stager, one for each lane queue, one for the lane confirmation and two for
each port, one for its MAC and one for the rest of the port. A port's copies take the TX reset on their set input and a
port reset from ``RESET`` from the request's synchronizer on their data input, so the port
enters and leaves a port reset one ``clk_tx`` edge after that synchronizer. Synthesis
keeps every copy (``flow/keep_resets.tcl``). ``rst_mgmt`` drives the management block
straight from its synchronizer, without copies.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Asserted by
     - Effect of this reset alone
   * - ``rst_ref``
     - Configuration
     - A power-on counter in ``clk_ref`` holds the PLL and every other domain in
       reset until it expires. The monitors restart their windows and report every
       clock as bad until one full window has been measured.
   * - ``rst_mgmt``
     - Power-on counter, PLL lock lost
     - The SPI port, the registers, ``ALERT``, MDIO and the flash controller return
       to their defaults, and ``RESET`` is cleared, which releases every domain held
       from it. It is always asserted together with ``rst_core``.
   * - ``rst_core``
     - Power-on counter, PLL lock lost, ``RESET`` bit 0 or 8
     - Every task ends without a datagram, because the lane and task state that
       would build one is reset. Lane input buffers, the task table, the core
       sides of the frame buffers and return queues, and the core-side boundary
       stages, FIFOs and credit counts are emptied, and the result FIFOs are reset
       on both sides. The ports' MACs and receivers run on, so a frame that a port
       has already staged is sent, and a frame being staged is dropped.
       ``task_mgr`` pulses ``epoch_bump``
       to both links after the release, so both links start a new epoch with all
       credits returned and every lane report IDLE. Until a link's epoch has moved
       on, the distributor accepts no OPEN from it. The lane counters and the link
       discard counts restart from 0, and the link counters and the port counters
       keep their values. A reset from ``RESET`` leaves the management block
       running, so the settings keep their values and a running MDIO transaction or
       flash command completes.
   * - ``rst_tx``
     - Power-on counter, PLL lock lost, ``RESET`` bit 1 or 9
     - Every port counts as down while the reset is asserted, so every task bound
       to a port is aborted with code 18, and the result FIFOs are reset on both
       sides, with the result senders, their stages and the stager's lane queues.
       A frame being sent is cut short, and the PHY's link partner sees
       a bad FCS. The frames staged in the ports are dropped, and their tasks are
       aborted with the others. Each port loads its station MAC and card IP
       again when the reset ends, as at an enable. The IPv4 identification counters and the port counters restart at 0. Task state in
       ``clk_core`` and the links are not affected otherwise.
   * - ``rst_sclkN``
     - Power-on counter, link clock loss, the ECLK and divider sequence, ``RESET``
       bit 2 + *N* or 10 + *N*
     - The link retrains and starts a new epoch. The frame buffer is reset on both
       sides, and the core side first finishes a frame that it is reading. The
       return pair sends no valid message. The epoch register, the lane reports and
       the link counters keep their values. ``task_mgr`` aborts the link's tasks with
       code 16 when the link is lost or its epoch moves on, each with its abort
       datagram.
   * - ``rst_rxcN``
     - ``rst_tx``, port reset
     - The port's in-band status reads link down until the first status is
       received after the release, so the port is down meanwhile.
   * - Port reset *p*
     - ``RESET`` bit 4 + *p* or 12 + *p*
     - The port's own part of ``clk_tx`` (its MAC, its RGMII transmit cells and the
       ``clk_tx`` ends of its PAUSE and ARP handshakes) and ``rst_rxc``\ *p*. The
       port counts as down, so the tasks bound to it are aborted with code 18 and
       send no datagram, and its lanes' queued datagrams are flushed. A frame being
       sent is cut short, the frames that the port has staged are dropped, a pause
       ends, a pending ARP reply is dropped and the port's IPv4 identification
       restarts at 0. The port loads its station MAC and card IP again when the
       reset ends. The port counters keep their values and count one transition to
       down if the port was up. The other ports, the stager and every
       other domain run on.

A link is held in reset by keeping its ECLK stop and divider reset sequence in its
first step, with the divider in reset, so SCLK stops. A hold longer than the 2 µs of
the clock monitor therefore also makes the link lost. The monitor does not judge the
windows in which the sequence runs. When the hold ends the sequence runs to its end,
the link domain leaves reset and the link trains again. A pulse is too short for the
monitor, and the link is then lost only while it retrains.

Crossings reset on both sides
-----------------------------

A crossing whose two sides are in different reset domains is reset on both sides
whenever either domain is reset, so that neither side keeps a pointer, a toggle or a
request that the other side has lost.

.. list-table:: Crossings reset on both sides
   :header-rows: 1
   :widths: 26 20 54

   * - Crossing
     - Domains
     - How both sides are reset
   * - Link frame buffer
     - SCLK, core
     - A core reset clears both sides at once, each through its own synchronizer. A
       link reset clears the SCLK side's frame in progress and reaches the core side
       through a four-phase handshake (request in SCLK, drop in ``clk_core``). The
       core side takes it only between frames, so the task manager never sees a
       frame cut short. Until the handshake has closed, the SCLK side refuses every
       write, and its pointers are cleared after the core side's
   * - Return queue
     - core, SCLK
     - Either side's reset clears both sides at once, each through its own
       synchronizer (``cdc_fifo``)
   * - Result FIFO and descriptor FIFO
     - core, ``clk_tx``
     - Through the FIFO's flush handshake. After a core reset the core side asks for
       a flush, which the ``clk_tx`` side answers once it has emptied the lane, and a
       ``clk_tx`` reset is seen by the core side as a lost read side
   * - PAUSE and ARP handshakes
     - RXC, ``clk_tx``
     - Both ends take the port reset, the RXC end through the RXC synchronizer
   * - Port event toggles
     - ``clk_tx`` and RXC, core
     - Both ends take the port reset, the core end through a synchronizer of its own
   * - ``epoch_bump``
     - core, SCLK
     - Neither end is reset by a core or link reset, because clearing one end would
       make a bump of its own

A dual-clock FIFO leaves reset on each side through that side's own synchronizer, so
its first write or read after the domain's release is taken three cycles of that side
later. Every other port takes a transfer in the first cycle after its domain's reset
ends. A frame that starts at the RGMII pins in the first ``RXC``
cycle after a port reset is received and counted, but an ARP request in it is dropped
without a reply and a PAUSE in it ends at once, because the port counts as down until
its first in-band status after the frame. The receiver passes an ARP request to the
MAC only once a good in-band status has been received since its reset, so that drop
does not depend on how soon the port-up state reaches ``clk_tx``. A result FIFO refuses the lane's writes
(``flush_ready`` low) after a core reset until its flush handshake has closed, which
took 10 cycles in the ``tb_resets`` unit testbench.

A reset of ``clk_core`` alone sends no abort datagram of code 19, because the state
that would build it is reset. The controller learns of the abort from the new epoch
on both links and the IDLE lane reports, and the compute node receives no END for
the task. The message model and the ``reset_core`` case check this.

One core reset moves the epoch of each link exactly once. The ``reset_early``
case opens new tasks as soon as the first new epoch is reported and checks that no
second epoch follows. The ``link_rx`` unit testbench resets a link twice and checks
that its epoch moved by one.

While a domain is in reset its top-level outputs are driven as follows: the return
pair is held at 0 (no sync word, so the controller sends training), RGMII ``TX_CTL``
is low, ``bmc_miso`` is low, ``bmc_alert_n`` and ``flash_csn`` are high and
``mdc`` is low. After a reset ends, the first cycle of the domain may already carry
a transfer, and it is accepted. The one exception is ``ALERT`` bits 0 to 7, which
count edges of their status inputs only from the second cycle after a core reset,
so that the release itself raises no alert. Inside the card, the credit sender of
a link's frame port takes its first beat from the frame buffer only in the second
cycle, because its ready is a flop that is held low in reset. The lane input
buffers and the stager's lane queues have no ready and take a beat in the first
cycle.

The reset cases of the top-level testbench drive every reset through ``RESET`` over
the BMC port in mid-traffic: ``reset_core`` and ``reset_early`` (the core, held and
pulsed), ``tx_reset``, ``link_reset`` and ``link_pulse`` (link 0, held and pulsed),
``port_reset`` (port 1), and ``reset_open`` and ``reset_wire`` (the core around an
OPEN). At the pins an access cannot be placed in the exact first cycle after a
release, so the unit testbenches place those accesses. ``tb_resets`` drives ``RESET``
over SPI into the card's reset block and checks the core reset's timing (*W* + 2,
*W* + 7, and a pulse to *W* + 23) with ``RESET`` and ``CARD_IP`` readable while it lasts,
a return queue word offered in the first cycle after the core logic leaves reset and
taken three cycles later, a lane input word offered in that cycle and taken in it, a frame write in the first SCLK cycle after a link reset, a frame that the core side
finishes across a link reset, the timing of a held link reset through the ECLK stop and
divider sequence with the return pair at 0 and the pins' word taken by the first
capture after it, a lane's result FIFO that refuses writes in the first cycle after a
core reset until its flush handshake has closed and then carries a datagram whole,
result sender words refused by the stager's lane queues while a ``clk_tx`` reset lasts,
a datagram whose first word is presented to a lane queue in the stager's first cycle
after that reset (the queue takes it in that cycle, with all 16 credits restored by the
reset), and an ARP request whose preamble starts in the first ``RXC`` cycle after a port
reset. The ``mgmt``
unit testbench starts an SPI transaction in the first cycle after a management reset,
the ``text_fe`` unit testbench writes a descriptor in the first cycle after a core
reset, and the ``link_rx`` unit testbench resets the link domain alone, also during
training.

Clock plan
==========

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 12 34 14 24

   * - Clock
     - Frequency
     - Source
     - Constraint
     - Contents
   * - ``clk_ref``
     - 25 MHz
     - Board oscillator (assumed ±50 ppm) on a PLL input pin of bank 1
     - 25 MHz port
     - PLL reference, power-on counter, ``link_monitor``, ECLK sequences
   * - ``clk_core``
     - 100 MHz
     - EHXPLLL CLKOP, CLKI_DIV 1, CLKFB_DIV 4, CLKOP_DIV 5, VCO 500 MHz
     - 100 MHz net
     - ``task_mgr``, lanes, core sides of the link buffers, ``mgmt``
   * - ``clk_tx``
     - 125 MHz
     - EHXPLLL CLKOS, divide by 4
     - 125 MHz net
     - Read sides of the result FIFOs, MAC transmit of all four ports
   * - ``clk_tx90``
     - 125 MHz
     - EHXPLLL CLKOS2, divide by 4, phase 90° (one VCO period, 2 ns)
     - 125 MHz net
     - RGMII ``TXC`` through ODDRX1F only
   * - ``linkN_eclk``
     - 250 MHz
     - Link *N* clock pair, ECLKSYNCB
     - 250 MHz port and net
     - IDDRX2F of link *N*
   * - ``linkN_sclk``
     - 125 MHz
     - CLKDIVF of ``linkN_eclk``, divide by 2
     - 125 MHz net
     - ``link_rx`` of link *N*, return pair ODDRX1F
   * - ``rxcN``
     - 125 MHz
     - PHY ``RXC`` on a PCLK pin. The PHY adds the receive clock delay
       (RGMII-ID mode, assumed)
     - 125 MHz port
     - MAC receive of port *N*

The core runs at 100 MHz rather than 125 MHz so that grade 7 keeps slack across
the device. A port on a divided or shifted clock is driven by that clock at its
boundary: ``link_io`` hands ``linkN_sclk`` itself to ``link_rx``, and ``TXC`` is
forwarded from ``clk_tx90``. ``clk_core``, ``clk_tx`` and ``clk_tx90`` come from one
PLL, but only ``clk_tx`` and ``clk_tx90`` are treated as related. Every path between
the other domains is a listed crossing. The constraint file sets the frequency of
every clock, and nextpnr must meet every clock, hold included. nextpnr does not
apply false-path constraints, so each crossing is checked in the routed timing
report against its bound, and hold between the card's clocks and at the I/O
registers is checked by the project's own script (section `Hold`_).

Every clock runs on a primary clock net. Only eight of the sixteen primary clock nets
reach logic inputs other than flip-flop and I/O register clocks, such as the clock of a
block RAM, and nextpnr gives each clock that it buffers itself the lowest free net, in
reverse order of fanout, before any DCCA of the design. ``clk_core``, ``clk_tx``, the two
``linkN_sclk`` and ``clk_ref`` feed block RAMs or the PLL and are left to nextpnr, while
``clk_tx90`` and the four ``rxcN``, which reach only register clocks, pass through a DCCA
of their own and are placed after them. Without these buffers ``clk_core`` and
``clk_tx`` were left without a primary clock net and unrouted. ``flow/pnr.py`` fails a
run in which any promoted clock has no primary clock net.

Clock crossings
---------------

Each crossing uses one of four synchronizers, and each kind has its bound on the
routed delay from the last source flop to the first destination flop.

.. list-table:: Synchronizers and bounds
   :header-rows: 1
   :widths: 22 50 28

   * - Synchronizer
     - Use
     - Routed delay bound
   * - Gray FIFO (``cdc_fifo``)
     - Streams. Gray-coded pointers through two flops, first-word fall-through
       read
     - Pointer bits within the shorter of the two periods. Memory read paths
       within two destination periods
   * - Two flops (``sync_bit``)
     - Single bits, levels that change slowly, quasi-static settings, Gray-coded
       counts that change by one
     - One destination period
   * - Toggle through two flops
     - Single events, at least three destination cycles apart (the core's epoch
       bump, port counter events). The epoch bump's ends are reset by power-on
       only, and both ends of a port event toggle by the TX reset at the same time
     - One destination period
   * - Held handshake
     - Multi-bit values held stable from the request until the acknowledge
     - Two destination periods for the data, one for request and acknowledge

.. list-table:: Crossings
   :header-rows: 1
   :widths: 26 16 20 38

   * - Crossing
     - From, to
     - Synchronizer
     - Notes
   * - Link frame buffer, per link
     - SCLK, core
     - Gray FIFO
     - Write pointer advanced only when a frame is accepted. Read pointer back to
       SCLK for the room check
   * - Return queue, per link
     - core, SCLK
     - Gray FIFO
     - Credit returns and lane-state events
   * - ``epoch_bump``, per link
     - core, SCLK
     - Toggle
     - Once per core reset
   * - Frame buffer drop request and drop, per link
     - SCLK, core, and back
     - Two flops each way
     - Four-phase handshake of a link reset (section `Crossings reset on both
       sides`_)
   * - Link reset request from ``RESET``, per link
     - core, ``clk_ref``
     - Two flops
     - Level, held for at least 16 ``clk_core`` cycles
   * - Link status: ``link_up``, ``link_epoch``
     - SCLK, core
     - Two flops
     - The epoch changes by one per retrain. It is Gray-coded in SCLK, passes
       two flops per bit and is decoded in the core
   * - Link counters
     - SCLK, core
     - Two flops, Gray-coded
     - Four 16-bit counters (bad CRCs, NAKed frames, frames accepted,
       retrains), each Gray-coded in SCLK and changing by at most one per cycle.
       They are decoded in two ``clk_core`` stages of ``link_rx``, and the counter
       taps read its output registers
   * - Link clock monitor toggle, per link
     - SCLK, ``clk_ref``
     - Two flops
     - Toggle period at least two ``clk_ref`` periods at 125 MHz + 5 %
   * - RXC monitor toggle, per port
     - RXC, ``clk_ref``
     - Two flops
     - As above at 125 MHz + 1 %
   * - ``link_lost``, ``port_clock_bad``
     - ``clk_ref``, core and SCLK
     - Two flops
     - Levels
   * - ECLK stop and divider reset, per link
     - ``clk_ref``, ECLK
     - Sequence of the high-speed I/O guide
     - Steps are many ECLK cycles apart
   * - Result FIFO and descriptor FIFO, per lane
     - core, ``clk_tx``
     - Gray FIFO
     - Datagram row data and descriptors. The error flag, code and byte count of a
       task's last datagram are one register per lane, written a cycle before its
       descriptor and read like the descriptor memory. The read count is decoded in
       two ``clk_core`` stages after its two flops, so it arrives one cycle after the
       flush acknowledge. Because it only moves towards the visible pointer, a late
       count can delay the close of a flush or show less room, and never closes a
       flush early.
   * - Task fields, per lane
     - core, ``clk_tx``
     - Held handshake
     - Destination MAC, IP and ports, result port and tag of the lane's task, held
       from before its first descriptor until the lane release, and the last
       datagram's error flag, code and byte count above. The result sender's
       registers take them in any cycle, and their words count only while the
       Gray pointer shows a descriptor of the lane
   * - Lane release, per lane
     - ``clk_tx``, core
     - Toggle
     - Final datagram popped or flushed
   * - Lane confirmation, per lane
     - ``clk_tx``, core
     - Two flops
     - ``lane_confirmed``, a level from a flop of the result port's stage. It falls
       15 ``clk_tx`` cycles ahead of the descriptor read pointer that the same depth
       carries (section `Lane release`_)
   * - RXC beat, per port
     - RXC, ``clk_tx``
     - Two flops
     - Bit 2 of a free-running RXC counter, a toggle every 4 cycles for the lane
       release guard (section `Lane release`_)
   * - Port-down flush, per lane
     - core, ``clk_tx``
     - Held handshake
     - Flush request until the read side has emptied the lane
   * - In-band status, per port
     - RXC, core
     - Two flops
     - Link, speed and duplex bits, levels
   * - Port counter events, per port
     - ``clk_tx`` and RXC, core
     - Toggle
     - Frames sent, ARP replies, good frames, FCS errors, PAUSE frames and dropped
       ARP requests each toggle a flop in their own domain and are counted in the
       core. Events of one kind are at least four RXC or 84 ``clk_tx`` cycles apart
   * - Sent frame length, per port
     - ``clk_tx``, core
     - Held value qualified by the toggle
     - 11 bits held from the end of one frame until the next ends, read by the core
       within 12 cycles of its toggle
   * - Station MAC, card IP, port enable, per port
     - core, ``clk_tx`` and RXC
     - Two flops on the enable in each destination, values quasi-static
     - ``enable_tx_sync`` and ``enable_rxc_sync`` carry the enable. In the cycle
       after each synchronized enable rises, ``mac_tx`` and ``ip_tx``, or
       ``mac_rxc`` and ``ip_rxc``, load the station MAC and the card IP, and the
       port counts as down until then. These are the only registers that take
       management values, and the rest of the port takes the values from them. A
       register write comes at least one SPI transaction away from a change of
       the enable, so the values are stable when they are loaded
   * - PAUSE quanta, ARP request, per port
     - RXC, ``clk_tx``
     - Held handshake
     - 16-bit quanta, sender MAC and IP held until acknowledged, about 110 ns
       from request to acknowledge
   * - BMC SPI inputs
     - pins, core
     - Two flops
     - Oversampled, see the interface document
   * - Resets, per domain
     - any, domain
     - ``reset_sync``
     - Asynchronous assertion, release through three flops. The released reset
       is timed as a path of its own domain

Every Gray FIFO here joins ``clk_core`` to a 125 MHz clock, so its pointer bound
is 8 ns. A destination period is 10 ns into ``clk_core``, 8 ns into SCLK and
``clk_tx``, and 40 ns into ``clk_ref``.

``flow/signoff/crossings.py`` finds every crossing in the synthesized netlist,
matches it against the table ``flow/signoff/crossings.csv``, checks that it has the
structure of its synchronizer and, given a routed timing report, that it meets its
bound. A crossing that matches no row fails, and so does a row that matches
nothing. A quasi-static value passes only where every destination flop loads under
an enable that comes, through flops of the destination domain alone, from a listed
two-flop synchronizer of that domain (``flow/signoff/README.rst``). The check does not
see whether the source holds still around the load, which the source's logic must
ensure.

``make signoff-delays`` reads the routed report of the committed seed
(``report.json`` of nextpnr with ``--detailed-timing-report``). For every register
input the report lists one arrival per launching clock, which is that clock's own
insertion delay plus clock-to-Q, logic and routing. nextpnr 0.11.1 labels each net
of the report with the launching clock of its first entry only, so where several
clocks reach one destination their arrivals cannot be told apart. The check
therefore takes the largest arrival at the destination register as the crossing's
delay, which bounds it from above. A crossing fails when that delay is over its
bound, and when the report has fewer arrivals at its destination than clocks that
reach it in the netlist (missing from the report). The packer renames the I/O
registers, so a destination that is an IDDRX2F or ODDRX1F is found through the
loads of its source register. Two kinds are not timed and are printed as such:
data that crosses inside a block RAM, which is bounded by its pointer
synchronizer, and the PLL lock into the reset synchronizers, because nextpnr gives
the PLL no timing arcs.

On the I/O wrapper of the flow tests (``tests/flow/io_place_top.sv``, seed 1,
commit 2abd88b) all 54 timed crossings of its 58 meet the bounds of its own table
(``tests/cases/io_place_crossings.csv``). The longest is the wrapper's unsynchronized
fold of every domain into ``mdc`` at 16.20 ns against 20 ns, and the longest into a
synchronizer or clock primitive the link 0 ECLK stop at 5.10 ns against 40 ns. The flow tests see the check fail on
a bound lowered to 0.1 ns and on a report with one destination removed. On the
routed card of commit 3ff636f (HeAP placement, seed 4) 274 of the 324 crossings are
timed and all meet their bounds. The longest are a result sender's held word at
10.53 ns against 16 ns, the RXC monitor's toggle at 10.17 ns against 40 ns and the
ARP reply data held from ``rxc[3]`` into ``header_byte`` at 10.11 ns against 16 ns.

Hold
----

nextpnr 0.11.1, the installed version, analyses hold for ECP5 in its common timing
analyser (``TimingAnalyser::get_min_delay_violations``, run from
``timing_analysis`` with ``setup_only`` off and ``with_clock_skew`` on) and logs
each violation as ``Hold/min time violation``. It judges a path only when both ends
are on one clock net, or when the two clock nets share a driver through cells that
the family model gives a combinational arc (``identify_related_domains``). The ECP5
model (``Arch::getPortTimingClass`` and ``Arch::getPortClockingInfo``) leaves most
of this card's clock relations out. This was read in stored copies of the nextpnr
source whose log messages match the installed binary (the copy at the 0.11.1 tag
itself was not found) and confirmed on small routed designs: their reports show the
IOLOGIC figures below, and between the PLL outputs only a largest delay with no
clock-to-clock relation (``tests/cases/hold_pll.sv``):

- The PLL has no timing arcs and the CLKDIVF output starts a clock of its own, so
  ``clk_core``, ``clk_tx`` and ``clk_tx90`` are unrelated to nextpnr, and so are
  each link's ECLK and SCLK. No path between them is checked for hold.
- The IOLOGIC registers have fixed figures (clock-to-Q 0.5 ns, setup 0.1 ns, hold
  0), not those of the Trellis timing database, and their ECLK pin has no arc.
- The route delay of a primary clock net counts as zero. Neither nextpnr nor the
  Trellis timing database gives a delay for the centre switch, spines and branches
  of the primary clock network, for the DCCA, the ECLKSYNCB and the CLKDIVF, or
  through the PLL.
- Between clocks related through logic, the clock-to-clock delay counts the cells
  of the clock path but not the routing into them. With the capture clock two LUTs
  behind the launch clock (``hold_late`` in ``tests/cases/hold_skew.v``) nextpnr
  reports no violation where the data overtakes the clock by 1.075 ns, and with the
  launch clock behind (``hold_early``) it reports a violation on a path with
  0.911 ns of hold slack.

``flow/signoff/hold.py`` (``make signoff-hold``) therefore checks hold on the
paths that nextpnr cannot judge. It runs inside nextpnr on the routed netlist that
``flow/pnr.py`` writes for each seed (``routed.json``) and works from the routed
pips:

- The arrival of every register clock is traced through the routed clock nets to
  its root, a PLL output or a clock pin. Each routed arc counts with the sum of the
  delays of its bound pips (least values for a launch clock, greatest for a capture
  clock), and a LUT on a clock path with the Trellis figure of the speed grade.
  Cells that have no figure, and the dedicated edge clock wires that nextpnr leaves
  unbound, are listed by type. Two clock arrivals are compared only when they come
  from one root through the same list, so the primary clock network is taken as
  balanced, as nextpnr takes it.
- A PLL output has the period of the VCO times its divider and a phase of
  CPHASE − DIV + 1 + FPHASE/8 VCO periods, with the VCO at the input period times
  CLKI_DIV / (CLKFB_DIV × CLKOP_DIV) for internal feedback from CLKOP. This gives
  ``clk_core``, ``clk_tx`` and ``clk_tx90`` periods of 10, 8 and 8 ns and phases of
  0, 0 and 2 ns.
- The hold slack of a path is the least, over every launch edge in the common
  period of its two clocks, of the time from the latest capture edge at or before
  the launch edge, plus the launch clock arrival, clock-to-Q and the data path,
  less the capture clock arrival and the hold time. The data path is the least sum
  of routed pip delays from the launching register, with logic counted as zero, so
  the slack is a lower bound.
- A block RAM output is launched by the clock of its own port, except in the 36-bit
  organization, where port A writes and the whole read word leaves on DOA and DOB
  at the read clock of port B. In that organization the upper half of the write word
  enters on DIB at the write clock of port A. The database gives DIB a hold time
  against CLKB only, and that figure is kept. The clock-to-output figure is the one
  of the port's own REGMODE, because the output register (OUTREG, as in the slot
  tables) leaves the word 3.4 to 3.6 ns earlier at grade 8 than a read without it.
- Clock-to-Q and hold times are the Trellis figures of the speed grade for slices,
  block RAMs, IDDRX1F and IDDRX2F. The database has no hold time for the data
  inputs of ODDRX1F, where nextpnr's zero is taken.
- A path is checked when its launch and capture clock nets differ, when an I/O
  register is at either end, or when its clock runs on general routing. Paths
  between fabric registers on one primary clock are left to nextpnr's own
  analysis, which ``flow/pnr.py`` reads from the log.
- A path that ends in a listed crossing (the destinations that
  ``crossings.py --destinations`` writes) is counted as asynchronous, even between
  outputs of the one PLL, because the clock plan treats ``clk_core`` and ``clk_tx``
  as unrelated and the synchronizer or the FIFO protocol decides what its
  destination takes. A path between unrelated clocks must end in one.
- A path that cannot be judged fails: unrelated clocks without a listed crossing,
  clock arrivals through different cells without a figure, a clock out of logic
  with more than one input, an unrouted arc or an unclocked source that does not
  end in a listed crossing.
- Inside each IDDRX2F, SCLK must follow ECLK within the cell's own setup and hold
  figures (0 and 0 in the database). SCLK passes the CLKDIVF and a DCCA that ECLK
  does not, and neither has a delay figure, so the gearing cannot be judged and
  fails.

.. list-table:: Hold check results, flow tests of this section's commit, seed 1
   :header-rows: 1
   :widths: 34 66

   * - Design
     - Result
   * - ``hold_late`` (``tests/cases/hold_skew.v``)
     - fails: −1.075 ns, launch clock 2.353 ns, data 0.632 ns, capture clock
       3.828 ns, hold 0.232 ns
   * - ``hold_early``
     - passes: +0.911 ns
   * - ``hold_pll`` (``tests/cases/hold_pll.sv``)
     - passes: 24 paths between ``clk_core``, ``clk_tx`` and ``clk_tx90`` with edge
       gaps of 0, 2 and 6 ns, least slack +0.397 ns
   * - ``hold_ram36`` (``tests/cases/hold_ram36.v``)
     - passes: 36 read paths launched at CLKB, least slack +3.147 ns, with and
       without the RAM listed as a crossing
   * - ``hold_ram_outreg`` (``tests/cases/hold_ram_outreg.v``)
     - fails: −1.104 ns, launch clock 2.859 ns, data 1.163 ns, capture clock
       4.894 ns, hold 0.232 ns
   * - I/O wrapper (``tests/flow/io_place_top.sv``)
     - 198 paths judged, least slack +0.416 ns (IDDRX1F to its fabric register on
       ``eth_rxc[3]``), 112 paths into listed crossings; fails on the 18 IDDRX2F
       gearings
   * - Card, commit 3ff636f, HeAP placement, seed 4
     - 218 paths judged, least slack +0.524 ns (an RGMII input register into its
       fabric register on ``rxc[3]``), 5,921 paths into listed crossings; fails on
       the 18 IDDRX2F gearings

Each block RAM flow test was also run on the check as it was before the correction
that it covers, and failed there (``runs/2026-12-23-hold-block-rams.md``). The card
row comes from the check of commit d9bfa89 and was not rerun after the DIB and
REGMODE corrections.

Pins and banks
==============

Only the left and right sides carry LVDS, IDDRX2F and ECLKSYNCB, so link 0 is
placed in bank 7 on the left and link 1 in bank 2 on the right, each with its 22
pins in one bank at 2.5 V. The four PHYs sit on the top side in banks 0 and 1 at
2.5 V, and the management and flash pins are on the bottom in bank 8 at 3.3 V.

.. list-table:: Banks
   :header-rows: 1
   :widths: 10 10 10 70

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 7
     - left
     - 2.5 V
     - Link 0: clock pair on the PCLKT7_0/PCLKC7_0 pair, frame and eight data
       pairs, return pair on an A/B pair. 22 of 32 bonded pins
   * - 2
     - right
     - 2.5 V
     - Link 1: clock pair on the PCLKT2_0/PCLKC2_0 pair, frame and eight data
       pairs, return pair on an A/B pair. 22 of 34 bonded pins
   * - 0
     - top
     - 2.5 V
     - RGMII ports 0 and 1, each ``RXC`` on a PCLKT pin
   * - 1
     - top
     - 2.5 V
     - RGMII ports 2 and 3, each ``RXC`` on a PCLKT pin, ``mdc``, ``mdio``,
       ``phy_rst_n``, and ``clk_ref`` on the URC_GPLL1T_IN pin, which feeds the
       upper-right PLL
   * - 8
     - bottom
     - 3.3 V
     - ``flash_csn`` on the CSSPIN ball, ``flash_mosi`` and ``flash_miso`` on the
       configuration MOSI and MISO balls, the BMC SPI port and ``bmc_alert_n``

Every link input pair is a true differential pair (A/B or C/D) with the 100 Ω
input termination on (``DIFFRESISTOR=100``). The return pair is on an A/B pair,
because only A/B pairs drive true LVDS. Only the P side of a pair is named in the
design. The flash clock has no ball of its own. It leaves on the dedicated configuration clock pin through
the USRMCLK primitive (ECP5 and ECP5-5G sysCONFIG Usage Guide, section on user
access to the SPI flash). The configuration flash voltage sets bank 8 to 3.3 V.

The table below is a copy of ``constraints/pin_plan.csv``, which
``constraints/make_pins.py`` generates from the Trellis database of the LFE5U-85F
in the CABGA381 package. The generated table and the LPF generated with it are
authoritative. The drive strength, slew rate and pull-up of each pin are in the
generated table.

.. list-table::
   :header-rows: 1
   :widths: 18 54 8 12 8

   * - Port
     - Balls, bit 0 first (P/N for a pair)
     - Bank
     - Standard
     - VCCIO
   * - ``clk_ref``
     - A19
     - 1
     - LVCMOS25
     - 2.5
   * - ``link0_clk_p``
     - F2/E2
     - 7
     - LVDS
     - 2.5
   * - ``link0_frame_p``
     - H5/H3
     - 7
     - LVDS
     - 2.5
   * - ``link0_data_p[7:0]``
     - C1/D1, D2/E1, A2/B1, F4/E3, E5/F5, E4/D5, C3/D3, C4/B4
     - 7
     - LVDS
     - 2.5
   * - ``link0_ret_p``
     - H4/G5
     - 7
     - LVDS
     - 2.5
   * - ``link1_clk_p``
     - J20/K20
     - 2
     - LVDS
     - 2.5
   * - ``link1_frame_p``
     - J18/K18
     - 2
     - LVDS
     - 2.5
   * - ``link1_data_p[7:0]``
     - E20/F19, F20/G20, C20/D19, K16/K17, H18/H17, J17/J16, F17/G18, G16/H16
     - 2
     - LVDS
     - 2.5
   * - ``link1_ret_p``
     - G19/H20
     - 2
     - LVDS
     - 2.5
   * - ``eth_rxc[3:0]``
     - B11, A10, B12, D11
     - 0, 1
     - LVCMOS25
     - 2.5
   * - ``eth_rx_ctl[3:0]``
     - C11, A7, C14, E11
     - 0, 1
     - LVCMOS25
     - 2.5
   * - ``eth_rxd[15:0]``
     - A11, A9, B10, B9, A8, C8, B8, E8, D14, E14, A15, B15, C12, D12, E12, A12
     - 0, 1
     - LVCMOS25
     - 2.5
   * - ``eth_txc[3:0]``
     - C10, D8, C15, A13
     - 0, 1
     - LVCMOS25
     - 2.5
   * - ``eth_tx_ctl[3:0]``
     - D10, C6, D15, B13
     - 0, 1
     - LVCMOS25
     - 2.5
   * - ``eth_txd[15:0]``
     - E10, C9, D9, E9, C7, E7, D7, E6, E15, A16, B16, C16, C13, D13, E13, A14
     - 0, 1
     - LVCMOS25
     - 2.5
   * - ``mdc``
     - D16
     - 1
     - LVCMOS25
     - 2.5
   * - ``mdio``
     - B17
     - 1
     - LVCMOS25
     - 2.5
   * - ``phy_rst_n``
     - C17
     - 1
     - LVCMOS25
     - 2.5
   * - ``flash_csn``
     - R2
     - 8
     - LVCMOS33
     - 3.3
   * - ``flash_mosi``
     - W2
     - 8
     - LVCMOS33
     - 3.3
   * - ``flash_miso``
     - V2
     - 8
     - LVCMOS33
     - 3.3
   * - ``bmc_sck``
     - R1
     - 8
     - LVCMOS33
     - 3.3
   * - ``bmc_csn``
     - T1
     - 8
     - LVCMOS33
     - 3.3
   * - ``bmc_mosi``
     - U1
     - 8
     - LVCMOS33
     - 3.3
   * - ``bmc_miso``
     - V1
     - 8
     - LVCMOS33
     - 3.3
   * - ``bmc_alert_n``
     - T3
     - 8
     - LVCMOS33
     - 3.3

I/O registers
-------------

Every link and RGMII data pin is registered in its I/O cell's own DDR register and
then in a fabric register with no logic between them. An input's fabric register
feeds only registers of its receiver, and an output's fabric register drives only its
ODDRX1F. A long route between the I/O row and the logic is therefore a
register-to-register path of its own.

.. list-table:: Registers at the pins
   :header-rows: 1
   :widths: 20 22 26 32

   * - Pins
     - I/O cell
     - Fabric register
     - Logic side
   * - Link data and frame pairs
     - IDDRX2F, ``linkN_sclk``
     - ``link_io`` ``rx_data_q``
     - ``link_train`` nibble window, a plain shift
   * - Link return pair
     - ODDRX1F, ``linkN_sclk``
     - ``link_io`` ``ret_q``
     - ``link_ret`` message shift register
   * - ``RXD``, ``RX_CTL``
     - IDDRX1F, ``rxcN``
     - ``rgmii_io`` ``rx_data``, ``rx_dv``, ``rx_er``
     - ``eth_rx`` input stage, and the in-band status register through its enable
   * - ``TXD``, ``TX_CTL``
     - ODDRX1F, ``clk_tx``
     - ``rgmii_io`` ``tx_data_q``, ``ctl_rise_q``, ``ctl_fall_q``
     - ``udp_mac`` transmit byte register
   * - ``TXC``
     - ODDRX1F, ``clk_tx90``
     - none, constant inputs
     -

The fabric stages on the return pair, the RGMII transmit lines and the ``eth_rx``
input each add one clock of latency (8 ns). The credit round trip and the
acknowledgement time of the link take the return pair's stage within their rounding,
and no other figure of this document includes these paths. The DELAYF controls come
straight from registers in ``link_train`` and move the delay only during training.

Floorplan
=========

The card is placed in regions, one for each unit or group of units, with nextpnr
region constraints set by the pre-place script ``flow/floorplan.py``, which also
binds the block RAMs to their sites. The device has four rows of 52 block RAM sites
(tile rows 22, 46, 70 and 82 of the grid nextpnr uses, with x from 2 to 124 and y from
2 to 93, top to bottom). Each lane owns one half of one row, lanes 0 and 1 the left
and right halves of row 22, lanes 2 and 3 of row 46, lanes 4 and 5 of row 70 and lanes
6 and 7 of row 82, and its logic region lies around that half row, so the feedback
loops of its front end stay inside one region. The MACs, their stagers and the
RGMII registers take a strip under the top banks across the whole width. Link 0
takes a column at the left edge by bank 7 and link 1 one at the right edge by bank 2,
both over the two upper bands, and the task manager the centre column between the
upper lanes. Management takes the bottom corner next to bank 8.

.. list-table:: Regions, with their fill on the netlist of commit 1458378
   :header-rows: 1
   :widths: 13 29 20 19 19

   * - Region
     - Cells (hierarchy prefix)
     - Tiles, x and y
     - Logic cells
     - Flip-flops
   * - ``macs``
     - ``ports.``
     - 2–124, 2–12
     - 6,813 (69.2 %)
     - 7,104 (72.2 %)
   * - ``link0``, ``link1``
     - ``linkN_rx.``, ``linkN_io.``, ``g_link_tap[N].``
     - 2–11 and 115–124, 13–58
     - 2,414 and 2,392 (71.8 %)
     - 1,871 and 1,868 (55.7 %)
   * - ``tasks``
     - ``tasks.``, ``text_tables.``
     - 55–70, 13–58
     - 2,819 (52.4 %)
     - 1,738 (32.3 %)
   * - ``lane0``, ``lane1``
     - ``g_lane[N].``, ``g_lane_tap[N].``
     - 12–54 and 71–114, 13–36
     - 4,967 and 4,979 (65.6 %)
     - 3,291 and 3,298 (43.5 %)
   * - ``lane2``, ``lane3``
     - as above
     - 12–54 and 71–114, 37–58
     - 4,950 and 4,925 (71.9 %)
     - 3,301 and 3,287 (48.0 %)
   * - ``lane4``, ``lane5``
     - as above
     - 2–62 and 63–124, 59–73
     - 5,024 and 4,937 (73.5 %)
     - 3,307 and 3,283 (48.4 %)
   * - ``lane6``
     - as above
     - 2–73, 74–83 and 41–73, 84–93
     - 4,922 (62.9 %)
     - 3,302 (42.2 %)
   * - ``lane7``
     - as above
     - 74–124, 74–93
     - 5,200 (67.1 %)
     - 3,393 (43.8 %)
   * - ``management``
     - ``management.``
     - 2–40, 84–93
     - 1,779 (57.0 %)
     - 2,314 (74.2 %)

Each region is sized from the logic cells of its units in the budget table below
(section `Resource budget`_), so that it would be 75 % full. The MAC strip takes as
many slice rows across the width as the four MACs need (10), the link and task
manager columns as many columns over the two upper bands as their units need (10 and
16), and the management corner as many columns over the ten bottom rows as its
2,314 flip-flops need (39), because its counters hold more flip-flops than logic
cells. The band edges sit between the block RAM rows: the upper lanes reach 60 % of
the way from row 22 to row 46, because the MAC strip takes the top of their band,
the middle edge is halfway between rows 46 and 70, and the bottom band starts a
quarter of the way from row 70 to row 82, because management takes part of it. The
two bottom lanes split their band and the management corner evenly. The script
stops the run when any region holds more than 80 % of its logic cells, flip-flops or
distributed RAM write ports, and the flow tests see it stop on 7,000 logic cells in
lane 0's region.

Cells are assigned by the prefix of their hierarchical name. The packer gives carry
and distributed RAM cells names of its own, and synthesis moves some registers of
management to the top under their net names. Such a cell joins the region that most
of its neighbours are in, counting only nets of at most 32 loads. The clock and reset
cells, the clock monitors and the port counter taps are left to the placer (2,683
cells on commit 1458378).

Each lane's block RAMs are bound in its half row by role, from the centre of the
row outwards: the input buffer, the slot tables of the text front end, the
evaluators, the columnar front end's ring, the truth table, the result FIFO and any
other. A lane with more block
RAMs than its half row has sites stops the run. The two link frame buffers take the
two outermost sites of row 46 on their side, next to their links' pins. The block
RAMs of the MACs, management and the slot-table loader are left to the placer,
because every half row holds a lane's 23 block RAMs of this image. The lanes are
bound by hierarchy and role and not by count, so lanes whose contents change keep
their binding. Note that two lanes' slot tables per row, without regions, left the
most overused wires of the bindings tried on commit 2c34c11 (5,944 when stopped at
router iteration 45, ``runs/2026-12-22-routing.md``), and the lane rework removes
those tables.

``make pnr FLOORPLAN=regions`` places with the whole floorplan, ``FLOORPLAN=rams``
(the default) binds the block RAMs only, and
``FLOORPLAN=none`` leaves the placement to nextpnr. The placement picture of the first seed outlines the regions;
``runs/2026-12-22-floorplan-regions.png`` shows them alone.

HeAP places the card in its regions (seed 4, about 11 minutes) once every packer
cluster is kept in one region: a carry chain with its feed-in and pass-out cells, and a
LUT, carry or distributed RAM output with the register on its DI pin. Registers fed on
M are left to the placer. The regions cost about a quarter more wirelength, and router2
stalled at about 21,000 overused wires on that placement, against 4,116 at the same
iteration with the block RAMs bound alone (``runs/2026-12-22-floorplan-heap.md``).
``make pnr`` therefore binds the block RAMs only and places by HeAP, which routed the
card of commit 3ff636f (``runs/2026-12-22-routed-card-3ff636f.md``). Besides the lanes
and the links, the table loader's descriptor store takes the two left-half sites nearest
the centre in the two middle rows, and the staging RAMs of MAC ports 0, 1 and 3 the top
row's sites next to their pins. The top row has no free site for port 2.

Resource budget
===============

The LFE5U-85F has 83,640 logic cells (LUT4) and 208 block RAMs of 18 kbit. The
design uses no multiplier. The product estimate is about 52,200 LUTs and 128 block
RAMs, 62 % of each. The measured figures come from out-of-context runs of each
unit (``make ooc``, ``flow/ooc.py``), synthesized with ``synth_ecp5`` and placed
and routed alone by nextpnr-ecp5 at speed grade 8 on seeds 1 and 2, each clock
constrained about a third above its frequency in the card. A logic cell is a
TRELLIS_COMB as nextpnr counts it. Neither the design nor the estimate is adjusted
to meet the other.

.. list-table:: Budget per unit, out of context, speed grade 8, seed 1
   :header-rows: 1
   :widths: 24 7 11 11 9 9 29

   * - Unit
     - Count
     - LUTs each, estimate
     - Cells each, measured
     - RAMs each, estimate
     - RAMs each, measured
     - Fmax after routing
   * - Link receiver (``link_rx``)
     - 2
     - 1,800
     - 2,311
     - 4
     - 2
     - SCLK 207.6 MHz, core 149.6 MHz
   * - Task manager and distributor (``task_mgr`` with ``task_ret``)
     - 1
     - 2,000
     - 3,079
     - 6
     - 0
     - 157.2 MHz
   * - Text front end (``text_fe``)
     - 8
     - 1,900
     - 2,601
     - 2
     - 16
     - 172.0 MHz
   * - Shared slot-table loader (``text_loader``)
     - 1
     - in the front ends
     - 1,158
     - in the front ends
     - 4
     - 136.1 MHz
   * - Lane input buffer (``lane_fifo``)
     - 8
     - in the front ends
     - 326
     - in the front ends
     - 2
     - 159.4 MHz
   * - Columnar front end (``col_fe``)
     - 8
     - 1,200
     - 7,357
     - 7
     - 5
     - 76.7 MHz on commit 3086249, not in this image
   * - Predicate checker, projector, result FIFO, counters (``pred_check``)
     - 8
     - 1,400
     - 1,889
     - 3
     - 5
     - core 147.2 MHz, ``clk_tx`` 174.5 MHz
   * - Result sender (``result_send``)
     - 8
     - in the predicate checker
     - 286
     - in the predicate checker
     - 0
     - ``clk_tx`` 198.6 MHz
   * - UDP/IPv4 framer and gigabit MAC (``udp_mac_top``, four ports, with the
       stager's lane queues)
     - 4
     - 2,300
     - 1,750 (6,998 for four)
     - 4
     - 2 (8 for four)
     - ``clk_tx`` 191.9 MHz, RXC 242.9 MHz or more, core 290.9 MHz
   * - Management (``mgmt``)
     - 1
     - 1,400
     - 1,897
     - 2
     - 2
     - 176.0 MHz
   * - Card (without ``col_fe``)
     -
     - 52,200
     - 57,257
     - 128
     - 206
     - routed; ``clk_core`` 57.9 MHz; see below

The unit figures come from ``make ooc`` on commit c72434d, for the link receiver on
commit 15fc042, for the text front end and the loader on commit cff22ee, for the lane
input buffer and the result sender on commit 1e67dad (``runs/2026-12-22-boundaries.md``),
for the MAC on commit 454a69b, and for the task manager and management on commits
844f4ab and 71e4be4 (``runs/2026-12-23-clk-core-flash-returns.md``), with the card's mapping:
odd-width adders make their own carry-in (``flow/ecp5_alu.v``), carry-outs that nothing
reads are cut before nextpnr (``flow/trim_carry.py``), and enables of fewer than four and
synchronous resets of fewer than eight flip-flops go into the LUTs. The MAC is measured
with stand-ins for its DDR cells. The card figure is the nextpnr pack of the whole design
at commit cff22ee: 57,257 of 83,640 logic cells (68.5 %), 42,754 flip-flops (51 %) and
206 of 208 block RAMs (99 %). The first pack of the card, before the area work, needed
83,901 cells (100.3 %) and did not fit, commit 3086249 packed into 70,066 and commit
5cd97ed into 70,765. Of the 13,508 cells gone since 5cd97ed, the carry mapping took 2,078
(on 5cd97ed, 1,654 cells were feed-in and pass-out cells that nextpnr adds to carry
chains), and the cuts in the text front end, the predicate checker, the link receivers,
the task manager, management, the MAC's port counters and its shared header sums took the
rest. The registered unit boundaries (section `Unit boundaries`_) bring the pack to
58,823 logic cells (70.3 %), 47,229 flip-flops and 516 distributed RAM cells on commit
250b4c1, against 57,314, 42,847 and 408 on commit 0302575 before them, mostly for the
eight result senders and the boundary registers. The card of commit 3ff636f packs at
58,383 logic cells, 46,866 flip-flops and 202 block RAMs and routes on seed 4
(``runs/2026-12-22-routed-card-3ff636f.md``). The registered table loader port and the
timing work after it bring the pack to 59,542 logic cells (71 %), 49,857 flip-flops
(60 %) and 202 block RAMs on commit 050d8c6, and the MAC header shift register and the
two-stage Gray decodes to 60,579 logic cells (72 %), 51,340 flip-flops (61 %) and 202
block RAMs on commit 19f2a96. With the port copies of the station MAC and card IP, the lane
status outputs and the lane release confirmation, commit 2188ecf packs at 60,592 logic
cells (72 %), 52,615 flip-flops (63 %) and 202 block RAMs, and with the release guard's
``RXC`` beats commit 77d7306 at 60,602 logic cells (72 %), 52,663 flip-flops and 202
block RAMs.

On commit 454a69b the port counters are 16 bits beside each MAC and are extended to
64 bits in the management block's store, in place of a block RAM, an adder and copies of
32 and 48 bits per port. Measured alone with ``flow/ooc.py`` on seed 1, before on commit
0302575 and after on commit 454a69b:

.. list-table:: Port counters in the management store, out of context
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Cells
     - Flip-flops
     - Block RAMs
     - Fmax after routing
   * - ``udp_mac_top``, before
     - 7,015
     - 7,426
     - 12
     - ``clk_tx`` 187.1 MHz, core 193.8 MHz
   * - ``udp_mac_top``, after
     - 6,998
     - 6,598
     - 8
     - ``clk_tx`` 191.9 MHz, core 290.9 MHz
   * - ``mgmt``, before
     - 1,879
     - 2,364
     - 2
     - 160.2 MHz
   * - ``mgmt``, after
     - 1,794
     - 2,547
     - 2
     - 174.9 MHz

Out of context the management block's port taps are 16 bits wide instead of 64, and
it gains a register on each of its 224 tap inputs, most of its added flip-flops. The
taps beside the ports in ``qf_card_top``, which narrow from 48 to 16 bits, are in
neither unit's figure. The pack of the whole card (``make synth pack``) shows them: 57,314
logic cells, 42,847 flip-flops and 206 block RAMs on commit 0302575, and 56,865, 42,128
and 202 on commit 454a69b, which frees four block RAMs.

The excess over the estimate comes mostly from the text front end, 8 × (2,601 − 1,900)
+ 1,158 = 6,766 cells, the predicate checker, 8 × (1,889 − 1,400) = 3,912, and the link
receivers, 2 × (2,311 − 1,800) = 1,022. The text front end holds its slot tables in 16
block RAMs per lane, 128 of the card's 206, which leaves no block RAM for the columnar
front end.

The card routes at grade 8 but does not close. On commit cff22ee, seed 4, placed by
wirelength with the slot tables bound to sites in all four block RAM rows
(by a pre-place script that the floorplan has since replaced), router2 reached no overused wire at iteration 3,649 and the
bitstream packed. Routed maximum frequencies: ``clk_core`` 57.94 MHz against 100 MHz,
``clk_tx`` 79.70 MHz against 125 MHz, the link clocks 92.4 and 92.6 MHz against
125 MHz, two of the four RXC clocks below 125 MHz (``runs/2026-12-22-full-grade8.md``).
Routing is 80 to 90 % of the limiting paths: the distributor's pop across eight lanes
into the task manager's head register, the result FIFO read ports far from the stager,
the link frame buffer's write and the first receive registers at the RGMII pins. The
frame buffer's write is registered and the pins have fabric register stages since
commits 4f5e5e0, 828dbf2 and 0405398 (section `I/O registers`_,
``runs/2026-12-22-io-registers.md``), and the card has not been placed and routed with
them. On commit 2c34c11 the single core reset net of 14,111 loads limited ``clk_core`` to
53.47 MHz. Neither run wrote a routed netlist, so the hold check of section `Hold`_ was not run
on either. Earlier, a copy
of the card with lanes 6 and 7 tied off, at 69.5 %, had routed while the eight-lane card
at 84.6 % stalled (``runs/2026-12-21-routability.md``), and below 72 % the overuse
gathered near the block RAM rows (``runs/2026-12-22-routing.md``). Earlier runs had no primary
clock net for ``clk_core`` and ``clk_tx`` and about a thousand set/reset nets of one or
two flip-flops that kept the placer from legalising; both are fixed
(``runs/2026-12-21-clock-nets-control-sets.md``).

Six units miss their grade 7 target out of context on commit 5cd97ed (the predicate
checker, the lane input buffer, the task manager, the link receiver's SCLK, the loader
and the MAC's ``clk_tx`` at 161.0 MHz against 166 MHz), which the second release must
close.
On commits 0302575 and 15fc042 the link receiver meets SCLK at grade 7 (179.3 and
181.6 MHz) and misses ``clk_core`` (129.0 and 124.6 MHz against 135 MHz), where the
frame buffer's read path starts with the block RAM's 4.85 ns clock to output
(``runs/2026-12-22-io-registers.md``).

The columnar front end is left out of this image. Eight of them would add 58,856
cells and 40 block RAMs, and only 2 block RAMs are free. A lane with one evaluator
bank shared by both front ends, the constants in registers and distributed RAM and no
slot tables, was built and measured out of context: 16,422 cells and 13 block RAMs a
lane on commit 115f819, of which the bank is 6,343 cells (commit 80c9735), the text
front end on it 2,807 (commit 4425ab9) and the columnar front end on it 4,997 (commit
115f819). With the rest of the card at 17,395 cells, eight such lanes come to about
148,800 cells (178 %), and the text front end with the bank alone to about 108,300
(130 %), so that lane is not in this image (``runs/2026-12-22-lane-rework.md``,
``runs/2026-12-22-lane-ooc.md``). The cuts named for it reach about 82.4 % together,
against the aim of 75 %, and the lane needs another architecture.

The predicate checker measures 1,889 cells against its estimate of 1,400. It holds the
truth table and projection mask, two truth-table reads per cycle, the row staging and
the datagram build; the slot constants are held by the text front end's slot tables,
not by the predicate checker. Prefix matching on string fields, planned for a later
release, is to be measured against the comparator's real size.

Verification
============

The Python package ``qfmodel`` in ``model/`` is the bit-exact reference for both
formats, the keys and predicates, the truth table, projection, the datagrams, the
link frames and the return messages. Its 423 unit tests in ``tests/model/`` are
written from this document, and each of five planted faults in a copy of the model
fails at least one of them. The top-level testbench in ``tb/top/`` drives both
links at the pins through a controller model that follows the controller rules
above, receives the four ports through PHY models that check every FCS, and
compares every datagram with the model. The ECP5 primitives come from
``sim/ecp5/``, so the link receivers train on modelled input delays and gearing.
The DELAYF model is a transport delay, so that it passes every edge of its input. The Murphi models of the link protocol are
in ``formal/murphi/`` and run with ``make model`` (section `Protocol model
check`_).

Every unit has its own testbench in ``tb/unit/``, run by ``tb/unit/run.sh``:
``cdc_fifo``, ``udp_mac_top`` with the ECP5 I/O primitives and the result senders
behind two stages, ``link_rx`` and ``link_monitor``, ``task_mgr`` with ``lane_fifo``
behind two link stages and three lane stages, ``text_fe`` with ``text_loader`` behind
one stage in each direction,
``pred_check``, ``col_fe``, ``mgmt``, and ``tb_resets`` for the domain resets from
``RESET`` (section `Reset of each clock domain`_). The stage counts of these testbenches
differ from the card's on purpose, and the ``task_mgr`` testbench runs once more
with a link that ignores its credits, which must stop at the lane input buffer's
check. The ``text_fe`` testbench
compares with an independent reference and with ``qfmodel``, and the ``col_fe``
testbench with ``qfmodel``.

The ``link_rx`` testbench also places events in clocks that the top-level testbench
cannot reach from the pins. Its case ``reserved_bits`` sends a good frame with each
reserved header bit set in turn and checks that it is dropped with a NAK and later
accepted clean by replay. ``equal_eyes`` trains on two eyes of equal width and checks
that every pair parks in the later one. ``epoch_sweep`` moves a state request across
the new epoch of a retrain, 30 times 2 ns apart, until it has met the new epoch in
its read clock and in its write clock of the lane table, and checks each time that
the state is reported and that no units of the older epoch are. ``release_sweep``
puts a ``task_ret`` in front of the return queue and writes a lane state in each of
32 core clocks around a link reset, once on a link that is up and once on a link
that is still training after a loss and so keeps its epoch. Each time the state must
be reported once the link is up again. ``reset_cut`` resets the link domain for one
clock and for 50 clocks in each of the 48 clocks of a return message. No window of
the pair in which the link domain was in reset may hold a valid message. Nor may any
message that the testbench decodes when it is cut after each of its bits from the
end of the sync word on, with the rest and the next 16 bits held at 0 and at 1, or
when the next sync word is cut after 1 to 15 bits and held at 0 or at its last bit.
Throughout, the testbench checks in every SCLK cycle that no block RAM write of the frame buffer is
still pending into a frame that the commit pointer has published. With the write moved
one clock later still, this check fails while the payload compare still passes,
because the core side reads at least two core clocks after the publication.

.. list-table:: Top-level testbench results, full list on commit ddc0fb3
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Result
   * - ``smoke``, ``short``, ``multi``, ``crc_replay``, ``stall``, ``malformed``,
       ``reset_core``, ``reset_early``, ``tx_reset``, ``open_down``, ``registers``,
       ``r1_paced`` and the three self-tests
     - pass
   * - ``r1_rate``
     - pass: 1-, 2- and 3-byte rows at 1.000 word per cycle (400 MB/s), mixed
       rows at 0.924 word per cycle (369.6 MB/s)
   * - ``r3_egress``
     - pass: 118.7 MB/s of UDP payload per port with full payloads
   * - ``r8_reopen``
     - pass: the reopening OPEN refused 8 times, then accepted
   * - ``link_loss``, ``port_down``, ``rxc_stop``
     - pass: every abort within 100 µs (section `Abort time`_)
   * - ``reopen_loss``, ``reset_open``, ``reset_wire``, ``late_frames``,
       ``inflight``, ``table_events``, ``loss_units``, ``seq_wrap``,
       ``flush_units``, ``leftover``, ``loss_done`` (the model-check
       counterexamples and two more)
     - pass; four of them reach their hazard only near its exact cycle from the
       pins (``tb/top/README.md``)
   * - ``end_loss``, ``end_stop``, ``release_reset``, ``ret_stop``, ``ret_reset``,
       ``rxc_restart``
     - pass: every lane state reaches the return pair after a link reset or loss,
       also with the release 32 core cycles before to 12 after the reset, no return
       message is taken across a stop or a reset, and an ``RXC`` that restarts inside
       a monitor window brings its port up once
   * - ``done_staged``, ``done_wire``, ``reset_staged``, ``down_sweep``,
       ``port_disable``, ``station``, ``alert_error``, ``lane_status``,
       ``down_closed``
     - pass: no task is reported DONE with a datagram lost, also with the port down
       600 ns before to 800 ns after the release in 10 ns steps, a disabled port is
       down and sends nothing, the station MAC and card IP change only at an enable,
       and ``ALERT`` bit 12, ``LANE_STATUS`` and the lane error count are as in the
       interface document
   * - ``loss_error``, ``loss_drain``, ``rxc_last``, ``rxc_sweep``
     - pass: a port-down swept from 3 µs before to 11 µs after a link loss aborts
       the task (ABORTED 18 where it had ended before the loss, 16 where it still
       ran), and no datagram follows one that the port dropped. An ``RXC`` stop from
       the middle of the last frame to 320 ns after its end ends the task ABORTED 18,
       and from 340 ns DONE
   * - ``relock``
     - pass: after a loss of PLL lock the BMC port answers again, ``MDIO_CMD`` and
       ``MDIO_DATA`` read 0, and both links and every port come back up
   * - ``columnar``
     - fails as expected, every columnar task ends with error 15
   * - ``reset_core``, ``reset_early``, ``tx_reset``, ``link_reset``,
       ``link_pulse``, ``port_reset``, ``reset_open``, ``reset_wire``
     - pass, every reset driven over SPI through ``RESET``. On commit ddc0fb3,
       whose RTL is that of 77d7306, the full list passes 70 of its 79 cases,
       ``columnar`` and the eight ``col_*`` cases failing as above

CI (``make test``) runs the lint, the model tests, every unit testbench, the smoke
list of the top-level testbench, the synthesis and pack of the card, the LPF check
(``flow/check_lpf.py``) and the planted faults of ``flow/mutants.tsv``, each of
which must be caught by its check. Fault M1 moves a link data pair to another ball
in the LPF and must be caught by the LPF check. Fault M5 takes the reset from the MDIO
read data. Flip-flops start at 0 in the two-state simulators, so only a management
reset after a read of non-zero data shows it, as in the ``tb_mgmt`` check and the
``relock`` case. Of the sign-off flows in
``flow/signoff/``, the crossing check passes on the netlist of commit 77d7306, where
each of the 342 crossings is listed and has the structure of its kind, the 16
quasi-static ones into the ports included. Line coverage over the 78 cases of the
full list is 94.7 % on the RTL of commit 77d7306, without the columnar front end. The
netlist smoke test and the four-state run are recorded in the README, and the routed
part of the crossing check needs a routed card.

Known issues
------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Issue
     - Reason
   * - The card does not meet its clocks at grade 8
     - It routes with its registered boundaries (commit 3ff636f, HeAP placement by
       wirelength, seed 4, 70 % of the logic cells and 97 % of the block RAMs), but
       ``clk_core`` reaches 58.6 MHz, ``clk_tx`` 74.3 MHz, ``link0_sclk`` 114.0 MHz
       and ``rxc[0]`` 105.3 MHz, limited by routing on paths that cross the device
       (``runs/2026-12-22-routed-card-3ff636f.md``). No later netlist has finished
       routing: router2 turns between a few hundred and a few thousand overused wires
       on every placement of the netlists of debecb0 and a13570a
       (``runs/2026-12-23-congestion-routes.md``, ``runs/2026-12-23-routes-a13570a.md``).
       After placement, the static timing-driven placement of a13570a on seed 4 has
       nextpnr estimates of 113.5 MHz for ``clk_core`` and 117.1 MHz for ``clk_tx``.
   * - The placement path report misattributes some end points
     - ``flow/place_paths.py`` groups end points by cell names that Yosys takes from
       neighbouring nets, so loader registers appear under the lanes' text front
       ends and input buffers. Its cell delays are fixed rough figures.
   * - The task manager is too deep for ``clk_core`` after placement
     - A header's reservation and the owner table update run through seven or more
       LUTs in one cycle, and so did the descriptor word check. After placement on
       commit 71e4be4, 2 ``clk_core`` end points of ``task_mgr`` stay over 10 ns, both
       in the descriptor word check (10.13 ns, nine LUTs). Commit 844f4ab splits that
       check over two cycles and has not been placed. Placements of nearly the same
       logic left between 22 and 99 end points before the return paths were registered
       (``runs/2026-12-22-clk-core-management.md``,
       ``runs/2026-12-23-clk-core-flash-returns.md``). The counter store's update also
       reaches its block RAM in one cycle, and the link receivers' Gray decoder of the
       epoch is six LUTs deep ahead of the entry registers of management and the task
       manager.
   * - LUT depth in the card is set by the mapper
     - Yosys maps the card with one ABC delay target, its deepest cone, and recovers
       area on shallower cones up to that depth, so a cone that the RTL cuts can map
       deeper than before. The flash sequencer maps to 6 LUTs alone and to 10 in the
       card on commit 71e4be4 (``runs/2026-12-23-clk-core-flash-returns.md``).
   * - Some unit outputs leave without a register
     - The result FIFO drives ``desc_used`` (a Gray decode and a subtraction) and
       ``flush_ready`` into ``pred_check``, and ``link_rx`` drives ``link_epoch`` (a
       Gray decode) and ``link_lost`` (an OR of two synchronizers). A register on
       ``desc_used`` would let the drain check release a lane in the cycle after its
       last close, so the check must then also wait out the close of the cycle
       before.
   * - The boundary registers are not placed by region
     - The senders, stages and entry registers of section `Unit boundaries`_ are
       placed by wirelength, since the card has no region constraints yet.
   * - The table loader takes its descriptor words unregistered
     - It takes them from the task manager's two head registers in the cycle they
       are read, 128 bits, which relies on both units staying in the ``tasks``
       region. Its port to the lanes is staged (section `Table loader port`_).
   * - The columnar format is not filtered
     - ``col_fe`` does not fit beside the text front end. Every columnar task ends
       with error 15. The lane with a shared evaluator bank for both front ends
       measures 16,422 cells a lane and would bring the card to about 178 % of the
       device (section `Resource budget`_), so it is not in this image.
   * - Hold and crossing delays have one routed card
     - nextpnr analyses hold only within one clock and between clocks related
       through logic. The project's hold check and the routed crossing delays have
       run on one routed card, commit 3ff636f on seed 4 (section `Hold`_), not on
       the card of this commit.
   * - The IDDRX2F gearing cannot be judged for hold
     - No installed database gives a delay for the CLKDIVF and the DCCA that SCLK
       passes and ECLK does not, so the hold check fails on every IDDRX2F.
   * - The primary clock network is taken as balanced
     - Neither nextpnr nor the Trellis timing database gives delays for the centre
       switch, spines and branches, so the hold check compares clocks on it only
       through their routed pips and cells with figures.
   * - The floorplan regions do not route
     - HeAP places the card in its regions, but router2 stalled at about 21,000
       overused wires on that placement (``runs/2026-12-22-floorplan-heap.md``), so
       only the block RAMs are bound.
   * - The MAC header shift register has not been routed on the card
     - It replaces the header multiplexer that crowded the routing at MAC ports 0
       and 1, at a cost of about 550 logic cells and 670 flip-flops for the four
       ports. Out of context the router rips up 64 % fewer arcs, but its effect on
       the card's overused wires is not known (``runs/2026-12-23-mac-header.md``).
   * - Six units miss a third above their clock at grade 7 out of context
     - To be closed for the second release.
   * - The smallest link window that training accepts has no margin against drift
     - A pair parked in a 12-tap window keeps ±137 ps, which the assumed 150 ps of
       drift after training uses up (interface document, section on timing budgets).
       The sampling window is taken from a technical note's example at 800 Mb/s, not
       from the data sheet for speed grade 8.
   * - The RGMII receive budget is open
     - The device's setup and hold for a centered DDR X1 input on a PCLK pin were
       not found, so the margin of 1.1 ns less those figures is not known.
   * - A return message stretched by a short stop of the link clock can be valid
     - A stop shorter than about 1.2 µs leaves the link domain running, and a
       controller that samples with its own clock sees the message in progress with
       its last bit repeated (section `Return pair`_). For a stretch of 16 bits or
       more the bits at the next sync word's place are the message's own fields, a
       tag of 0xA53C for a stretch of 32 bits for example, and the CRC-8 must then
       match as well. The top-level controller samples on the clock that stops, so
       no testbench case shows it.
   * - A short stop or a frequency fault of ``RXC`` at a task's end can leave the
       task DONE
     - The guard of section `Lane release`_ waits for nine ``RXC`` beats after the
       last frame. An ``RXC`` that stops for less than the 2 µs of stop detection
       and runs again gives the beats, so the lane is released, and the window that
       judges the stop ends up to 82 µs later (section `Detection`_). An ``RXC`` off
       frequency still gives beats. The port then goes down after the release, and
       a frame that the PHY lost in that time is not seen by the card.
   * - MDC runs at exactly the clause 22 minimum period
     - 400 ns from ``clk_core`` divided by 40 leaves no margin, and the read hold
       margin of 3 ns rests on assumed output delays. Dividing by 42 and sampling
       one cycle earlier would give 20 ns and 13 ns.
