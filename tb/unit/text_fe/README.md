# text_fe unit testbench

The testbench drives `text_fe` with whole tasks: the 56 descriptor words, `task_open`, and
the task's bytes as lane FIFO beats. In the card one `text_loader` serves every lane, so the
testbench reaches `text_fe` through `text_fe_wrap`, which puts a loader of one lane behind the
descriptor ports that a lane receives from the task manager, with the card's lane boundary
between them: a copy of the loader bus through one register stage, and the lane's load requests
back through one. A Python reference
(`text_ref.py`) applies the delimited text rules byte by byte, and `run.py` compares every
output beat with it. The reference is written independently of the RTL and shares none of
its structure. With `--model`, every task is also run through the `qfmodel` package, and the
run fails where the two references differ.

## Running

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of `text_fe` and of `text_loader` for one and for eight lanes, with `-Wall` |
| `make sim` | Builds the testbench with Verilator and runs directed and random tasks, checked against both references, first with one lane on the loader and then with two |
| `make timing` | Out-of-context synthesis and place and route of `text_fe` at 135 MHz (grade 8) |
| `make timing-loader` | The same for `text_loader` with eight lanes |
| `python3 run.py --icarus --tasks 60` | Four-state run in Icarus Verilog |

`run.py` takes `--tasks`, `--seed`, `--model`, `--shared`, `--stages N` (stages in each
direction of the boundary, 1 as on the card) and `--rtl DIR` (sources from another folder, used
to plant faults). Generated files go to `build/text_fe/`.

With `--shared` the loader serves a second lane. Every descriptor of the lane under test is
accompanied by one for the second lane, eight decimal slots of scale 6 with random keys,
written a few cycles apart, so the two banks of the descriptor store are written at once. The lane under test is opened up to ten cycles late, and the second lane is opened in most
tasks, from nine cycles before it to seven cycles after it, and aborted before its next descriptor, which
stops its load whether it is waiting, running or done. A lane's next descriptor begins
S + 2 cycles after its abort (S stages), the earliest that the loader takes it. Only the lane under test is checked.

## Checks

Every byte on `tf` is compared with the input stream, and its field index, separator flag
and terminator flag with the reference. Every row end, including the virtual terminator of
a final unterminated row, must carry the reference predicate byte. The last beat must carry
the reference error code at the reference byte position, and exactly the bytes before that
position must have been kept. A flush must find the task's eot beat in the lane FIFO model,
and the FIFO must be empty when the task has ended. In tasks run without stalls, consecutive
output beats must be on consecutive cycles. No input beat may be taken while the loader is
still loading the lane under test. The Icarus run also fails on any unknown value of
`lf_ready`, `tf_valid`, `lf_flush` or of a beat field while `tf_valid` is high.

The random tasks mix decimal, date and string columns with quoted fields, doubled quotes,
separators and terminators inside quotes, empty fields and rows, one- and two-byte rows,
long rows around the 1,024-byte limit, field counts around 64, injected quote faults,
unterminated rows and quotes at the end, stalls on both sides, aborts, and resets in
mid-task followed by a descriptor write in the first cycle after the release. About one task
in twenty is opened twice, the second open a few cycles before the first load would end, so
that items of the first load are still in the stages when the second load starts. The directed
tasks cover the row shapes listed in `directed_tasks()`, decimal constants outside the key
form (non-BCD digits, other top nibbles) and several errors on one byte.

## Behaviour checked

A beat accepted on `lf` at clock edge n can be accepted on `tf` at edge n + 11 at the
earliest. After `task_open` the constant tables are loaded before any input is taken. With
the input always valid and the loader free, the first beat is accepted at most this many
cycles after the cycle in which `task_open` is asserted, and `run.py` fails a task that waits
longer:

| Slot | Cycles |
|---|---|
| Base, with S stages | 8 + 2 * S |
| Op off, or a type other than string, decimal and date | 3 |
| String or date | 40 |
| Decimal of scale s | 42 + 2 * (16 - s) * (floor(s / 2) + 1) |

The longest load is 986 cycles with one stage, with eight decimal slots of scale 6 or 8, of
which the loader is busy for at most 982. With `--shared` the bound grows by 982, because the
lane under test can wait for one whole load of the other lane. In the card the loader serves
waiting lanes round robin, so a lane waits at most for one load of every other lane that is
waiting when its turn is passed, 7 x 982 + 986 = 7,860 cycles in all when eight tasks are
opened at once, and 982 + 986 = 1,968 cycles when at most one other task is opened at a
time.

The loader keeps the descriptors in two banks of block RAM, 64 words a lane. A lane takes the
bank that no other descriptor in flight holds when its word 0 arrives, and keeps it until its
word 55, its `task_open` or its `task_abort`. Two descriptors can be written in the same
cycles in this way, which is the most the task manager produces (one a link). A third one
written alongside them would share a bank and corrupt one of them. A word reaches its bank
three cycles after it is written. A load reads word 0, then for each slot its first word and
its key, and generates the table entries. A word arrives two cycles after its read. Every
signal towards the lanes leaves the loader from a register, passes the stages and is
registered again in the lane. The lane toggles a tag with every open, the loader sends the tag
of the load with every item, and the lane takes an item only while its load runs and only with
its own tag, so items still in the stages after an abort or a restart are dropped. A
`task_open` for the lane being loaded restarts its load, and a `task_abort` ends it. With the
tag left out of the lane's gate, the run of seed 1 with 200 tasks fails: entries of a first
load land after its restart, and the block RAM model stops on a port collision. With input
taken during the load, the check on input during a load fails every task.

Each slot keeps its constant in two block RAMs, one for byte lanes 0 and 1 and one for
lanes 2 and 3, both with the same contents. An entry holds the constant byte at a content
position (string, date) or at a significant digit index (decimal), a flag for positions past
the constant, and for a field that ends there a result and a fixed flag, each for a positive
and a negative field. A string or date entry also holds the result of a field that ends
one position later, and a string or date field end takes its result from the entry of its
last content byte. A decimal field end reads its own entry, at 256 + 16 * significant
digits + fraction digits, which gives the result for a field whose digits all equal those
of the constant, or a fixed result when the signs or the counts of significant integer
digits differ. The loader writes only the entries that a field within the digit limits can
reach, and a field past them always has error 7, so its result is never used. An empty
decimal field reads entry 256 + 15, which is null, and an empty string or date field takes
the result of entry 0, which the slot keeps from the load and which is null for a date. The
loader writes one entry a cycle through port A of both block RAMs, at the lane position
registers of lanes 0 and 2, so the slots need no load address mux. Port B only reads, and
during a load lanes 1 and 3 address the other word of the pair, so the two ports never meet
on one word.

| Case | Behaviour |
|---|---|
| Field index of a separator or terminator | The index of the field it closes |
| Lanes without a byte | `tf_field` 0, except the lane of a virtual terminator |
| Beat with an error | Lanes from `tf_error_lane` upward have `keep`, `sep`, `term` and `pred` cleared |
| Several errors in one beat | The error at the earliest byte is reported |
| Several errors on one byte | A quote error (1, 2, 3) first, then the key error of the field the byte closes, then 5, then 4 |
| Key errors of several slots on one field | The slot with the lowest index decides between 6, 7 and 8 |
| Key errors (6, 7, 8) | Reported at the byte that closes the field, or at the virtual terminator |
| Error before the eot beat was taken | `lf_flush` pulses for one cycle; at most one more beat is taken after a quote, row or field error |
| Error found on the eot beat | No flush |
| `lf_eot` with `lf_bytes` 1 to 4 | The bytes are processed, then a bare eot beat follows internally |
| Decimal shape | Optional sign, digits, optional `.` and digits, at least one digit (`5.` and `.5` are valid) |
| Decimal digit counts | Every digit as written counts, leading zeros as integer digits, trailing zeros as fraction digits |
| Quoted decimal or date field | Error 6 or 8 |
| Constants outside the key form | Compared as 64-bit unsigned keys, exactly as any other constant |
| Descriptor words while a task is open | Ignored |
| Descriptor word order | Free: every word is stored as written, and a word written twice keeps its last value |
| `task_open` while a task is open | The old task is dropped and the new one starts |
