# Model check of the link protocol

The link protocol was checked with two Murphi models before the RTL of `link_rx` and
`task_mgr` was written. The models are in `formal/murphi/` and are run by
`formal/murphi/run_models.sh`, which `make model` calls. The script generates each run from
a model and its sizes, compiles the verifier with `cc -O2 -mcx16`, runs it on two threads
with a limit of 300 s and writes its logs and `summary.txt` to `build/murphi/`. It exits
non-zero when a run that must pass finds an error or times out, when a planted bug is not
caught with its expected message, or when rumur or the compiler is missing. Rumur 2025.02.02
(Debian package `rumur`) was used. Fields that hold no value in a state (empty queue slots,
the record of a free lane, an empty return message) are undefined, so that states differ
only in live data.

## Message model

`link_protocol.m` holds the controller and the card on one or two links. The controller
opens tasks, sends DATA frames within the credits of each (link, lane), keeps every frame
until it is acknowledged and replays from the acknowledged sequence number on NAK or on its
timeout. The timeout may fire at any time while frames are outstanding. A link carries
frames in order and may corrupt one (the card sets NAK) or lose one without trace.
`link_rx` accepts a frame only with the current epoch, the expected sequence number and room
in the frame buffer. The task manager opens or refuses lanes, checks ownership by (link,
tag) and discards other frames with their credits. A lane reads its buffer in order, may
find malformed input or lose its port, flushes and is released. Return messages are built
from the card's state at the time they are sent. In the two one-lane runs one message is
in flight and can be lost, in the others the controller reads the card's state at once.
Losing any number of return messages is harmless because each one repeats the whole state.
A link can be lost (training, then a new epoch that aborts the tasks of that link), and the
core can be reset, with the epoch bump reaching `link_rx` later.

The controller treats every report that its own state does not expect as an error, for
example an acknowledgement beyond the frames sent, more units returned than charged, a
REFUSED lane, a DONE before its END was sent, or a lane report that goes back to an older
task.

Sequence numbers and credit counts are shifted after every return message so that the
controller's base and returned count are 0. This removes states that differ only by an
offset and leaves every modular comparison as it is.

## Pipeline model

`credit_pipeline.m` advances one `clk_core` cycle per step and holds one lane shared by two
links. In each cycle the controller acts on what was reported at the end of the previous
cycle, the lane reads or flushes one beat, the distributor of each link moves one beat, the
lane buffer takes the written beats, the lane may be released, the owner table takes the
OPENs, the credit return table drains one entry per link and merges new units, and
`link_rx` commits or refuses one frame per link. The room check in `link_rx` sees the frame
buffer read pointer one cycle late. A link loss changes the epoch in `link_rx` at once and
in the core one cycle later. Every decision reads registers as they were at the start of the
cycle, because the specification states no bypass. The only stalls are the frame buffer (a frame
without room is refused with NAK) and the return queue (`rq_ready`).

## Runs

| Run | Model | Links, lanes | Sequence, window | Lane buffer (units) | Faults | States | Time |
|---|---|---|---|---|---|---|---|
| `proto_one_lane` | message | 1, 1 | 2 bits, 3 | 2, frames of 1 or 2 units | corrupt, lose, timeout, message loss, port down, 1 link loss | 2,778,314 | 77 s |
| `proto_core_reset` | message | 1, 1 | 2 bits, 3 | 2 | as above, 1 link loss or core reset, no port down | 1,807,897 | 51 s |
| `proto_two_links` | message | 2, 1 | 3 values, 2 | 1 | none, links may delay frames | 583,003 | 28 s |
| `proto_two_links_loss` | message | 2, 1 | 3 values, 2 | 1 | link 0 corrupt, lose, timeout, 1 link loss | 4,198,104 | 150 s |
| `proto_two_lanes` | message | 1, 2 | 2 bits, 3 | 1 per lane, 1 DATA frame per task | corrupt, lose, timeout | 2,958,221 | 127 s |
| `pipe_one_lane` | pipeline | 2, 1 | 2 bits, 2 | 3, DATA frames of 1 and 2 beats | none | 180,799 | 67 s |
| `pipe_link_loss` | pipeline | 2, 1 | 2 bits, 2 | 3, 1 DATA frame per task | 1 link loss | 195,696 | 74 s |

Each run checks the same properties: no beat or frame of another task enters a lane
(ownership), frames enter a lane in sequence order and a task ends with all of them
(order), the lane buffer never holds more than its units, the card never returns more units
than were charged and the controller never sees more (data), and from every state all tasks
can end with every unit returned and every frame acknowledged (a liveness property, which
also shows that no credit leaks and nothing deadlocks). Times include generation and
compilation on a shared machine. The whole script, with the planted bugs below, took 12 min
20 s. A run that finds a planted bug stops at its first error, so its state count depends on
the order in which the two threads explore.

## Decisions the models forced

The first three change the link interface as first specified. The others settle points
that it leaves open.

* Lane reports survive a link-loss epoch. With the lane report cleared to IDLE at the new
  epoch, as first written, the controller cannot tell when a lane whose task was aborted by
  the loss is released, and its next OPEN is refused (`proto_view_cleared`). The report of
  a lane therefore keeps the tag of the last task opened on it through the link, shows OPEN
  while that task is flushed and ABORTED (cause 16) once the lane is released, also in the
  new epoch. Only credit returns are dropped as stale. A core reset clears every report to
  IDLE, because the lanes are then idle.
* After a core reset the task manager drops every frame of a link until the epoch bump has
  reached that link, and always drops a frame whose header epoch is not the link's current
  epoch. Otherwise an OPEN accepted by `link_rx` in the old epoch opens a lane after the
  reset, and the controller, which sees the new epoch and an IDLE report, opens the lane
  again and is refused (`proto_no_epoch_check`).
* The controller keeps fewer unacknowledged frames on a link than there are sequence
  numbers (at most 65,535 with 16 bits). With a full window a replay after the wrap is taken
  as new (`proto_window_full`).
* Once a lane has ended (error or abort) the distributor discards later frames of its task
  and returns their units. The lane is released when its buffer is empty and the final
  datagram has left, without waiting for the task's END (`proto_early_release`).
* Ownership is checked by link and tag, on every beat, against the owner table as it stands
  at the start of the cycle. With one check per frame at its header, a frame that passes in
  the cycle in which the lane ends is still written after the lane is released and reopened
  (`pipe_per_frame`). The alternative is to release a lane only when no frame to it is in
  the distributor.
* The units of a frame are returned by whichever stage disposes of its last beat (lane read,
  lane flush or distributor discard), which also holds for a frame that is partly written
  and partly discarded.
* The credit return table adds the units of the cycle to what is left after the drain of
  the same entry. Clearing the entry on drain loses units and the links stop
  (`pipe_table_clear`). Each entry carries its epoch, units of another epoch are dropped at
  the table and again in `link_rx` (`pipe_no_table_epoch`).
* The lane buffer holds 64 units of data and one end-of-task entry, because END charges no
  credit (`proto_eot_no_entry`).
* A new task's tag on a (link, lane) differs from the tag that the report of that link and
  lane shows. After an epoch change the controller waits, for each task of the link, for a
  report with its tag in DONE, ERROR or ABORTED. A report with another tag means its OPEN
  was lost with the old epoch.
* An OPEN is refused in the cycle in which the lane is released, because the release is
  seen by the owner table one cycle later. The controller opens only after the release has
  been reported, so this never happens in service.

## Planted bugs

Every run below must fail, and the script fails if one passes or fails with another error.

| Run | Fault | Result | States |
|---|---|---|---|
| `proto_view_cleared` | lane reports cleared at a new epoch (as first specified) | error "open refused" | 25,800 |
| `proto_window_full` | 4 frames outstanding with 2-bit sequence numbers | error "second open of the same task" | 138,786 |
| `proto_double_credit` | lane read returns the units twice | invariant "card never returns more than charged" | 469 |
| `proto_eot_no_entry` | lane buffer without the end-of-task entry | error "lane buffer has no entry left" | 85,168 |
| `proto_flush_no_credit` | flushed frames return no units | deadlock | 386 |
| `proto_no_owner_check` | distributor writes any frame to a running lane | error "frame of another task entered the lane" | 1,136 |
| `proto_tag_only` | owner compared by tag only | error "frame of another task entered the lane" | 800 |
| `proto_early_release` | lane released with entries left | error "frame of another task entered the lane" | 593 |
| `proto_no_epoch_check` | task manager ignores the frame epoch after a core reset | error "open refused" | 32,011 |
| `pipe_per_frame` | ownership checked at the header only | error "beat of another task entered the lane" | 4,037 |
| `pipe_table_clear` | table entry cleared on drain | deadlock | 61,428 |
| `pipe_no_table_epoch` | table keeps units of an old epoch | error "credits returned beyond those charged" | 580 |
| `pipe_no_owner_check` | distributor writes without the owner check | error "beat of another task entered the lane" | 629 |

## Counterexamples as testbench cases

Each trace below is a directed testbench case. Lanes, tags and sizes are those of the trace
and can be scaled up.

1. Reopen after a link loss (`proto_view_cleared`). Open task tag 0x0000 on lane 0 through
   link 0 and stop link 0's clock right after the OPEN is accepted, before any DATA. After
   retraining, the report of link 0 for lane 0 must show tag 0x0000 with OPEN until the abort
   datagram has left, then ABORTED with cause 16. The controller model must not send the
   next OPEN for lane 0 before that report. Send one OPEN early on purpose as well: it must
   be REFUSED with cause 0 and leave the lane and its abort datagram unaffected.
2. Core reset with an OPEN in the frame buffer (`proto_no_epoch_check`). Send an OPEN on
   link 0, hold the task manager's frame input (`fr_ready` low, in a `task_mgr` unit
   testbench) and assert `rst_core` in the cycle after `link_rx` has accepted it. After the epoch bump, lane 0 must be IDLE in the
   reports of both links and a new OPEN for lane 0 must be accepted.
3. Late frames of an aborted task (`proto_no_owner_check`). Task A (tag
   0x0000) on lane 0 through link 0 sends OPEN, DATA 0 and DATA 1. DATA 0 is malformed. Delay
   DATA 1 on link 0 (corrupt its CRC once so that it is replayed). When link 0 reports ERROR
   for A, open task B with the same tag 0x0000 on lane 0 through link 1 and send its data. A's
   DATA 1 arrives after B's OPEN. B's datagrams must equal the model's output for B alone,
   and link 0's cumulative units for lane 0 must reach the units charged for A's two frames.
4. Frame in the distributor when the lane ends (`pipe_per_frame`). On link 0, DATA 0 of task
   A is malformed in its last byte, and DATA 1 (at least two beats, more than 8 payload bytes)
   follows it directly in the frame buffer, so that the distributor takes DATA 1's header in
   the cycle in which the lane flags the error. Keep the egress port idle so that the error
   datagram leaves at once, then open task B on lane 0 through link 1. No byte of DATA 1 may
   reach B, and DATA 1's units must be returned once on link 0.
5. Credit events on one table entry in one cycle (`pipe_table_clear`). Task A on lane 0
   through link 0 fills its lane buffer, then the first frame is malformed, while link 0
   keeps sending A's frames. Flush returns and distributor discards of link 0, lane 0 then
   fall in the same cycles as the table drains that entry. The cumulative count for (0, 0)
   must end equal to the units charged.
6. Link loss with units pending (`pipe_no_table_epoch`). Stop link 0's clock while lane 0
   flushes frames of link 0 and `rq_ready` is held low. After retraining, the units reported
   for link 0 and lane 0 must start from 0 and count only frames of the new epoch.
7. Sequence wrap (`proto_window_full`). Run 65,540 frames on link 0 and corrupt the frames
   with sequence numbers 0xFFFF and 0x0000 so that the replay crosses the wrap. Every frame
   must be accepted exactly once.
8. Units of flushed and discarded frames (`proto_double_credit`, `proto_flush_no_credit`).
   Abort a lane (port down) while it holds DATA frames of 1, 63, 64, 65 and 512 bytes (1, 1,
   1, 2 and 8 units). The cumulative count must rise by exactly 13 and the next task on the
   lane must be able to send 64 units.
9. Leftover entries (`proto_early_release`). Make task A malformed with several frames still
   in its lane buffer, then open B on the same lane through the other link. B's output must
   hold no byte of A.

## Not covered

The models leave out the following. The CTRL retrain request and the retrain after 16 bad
CRCs are covered by the link loss, which every retrain is taken to be. REFUSED for an
invalid descriptor (cause 17) is not modelled. At most one link loss or core reset occurs
per run, so the epoch never wraps, and training that starts because the controller receives
no valid messages is not modelled. Frames carry credit units and an index, not bytes. Eight
lanes, 64 units and 16-bit counters are cut to the sizes above, and two lanes are checked
only on one link with one DATA frame per task. Return messages may report the lanes in any
order, which includes the rotation. The pipeline model has one clock with one-cycle
crossings, no frame corruption and an immediate return path. The descriptor writes of an
OPEN, the result FIFO and the egress port are reduced to the moment the final datagram has
left.

## Unit tests of the reference model

`python3 -m pytest -q tests/model` runs 304 tests of the model (package `qfmodel`), written
from the formats: keys and operators, decimals and dates, string ordering, the truth table,
text rows, columnar groups, descriptors, datagrams, link frames, return messages and the
Ethernet, IPv4 and UDP framing, and the case files of the `case` command. All pass. The
suite was run on five copies of the model with one planted fault each (`QFMODEL_DIR` points
the tests at a copy):

| Fault in the copy | Failing tests |
|---|---|
| row limit 1,025 bytes | 2 |
| 1,452 bytes of row data per datagram | 9 |
| zero-length DATA frame charges 0 units | 1 |
| NULL field compared as a value | 4 |
| 65 fields allowed | 2 |
