# qfmodel, the reference model

The package `qfmodel` is the bit-exact software model of the query-filter card. It parses both
task formats, evaluates the predicates and the truth table, projects the matching rows and cuts
them into result datagrams exactly as the card must send them. It also builds and checks link
frames, return-pair messages and the Ethernet, IPv4 and UDP framing of the results. The
testbench uses it to generate link traffic and to check every captured frame. It needs only the
Python 3.11 standard library and runs from the checkout:

    PYTHONPATH=model python3 -m qfmodel COMMAND ...

| Module | Contents |
|---|---|
| `keys.py` | decimal, date and integer keys, operators, slot result, truth-table lookup |
| `descriptor.py` | 448-byte task descriptor, encode, decode and the refusal checks (code 17) |
| `text.py` | delimited text rows, errors 1 to 8, predicates and projection |
| `columnar.py` | columnar files, errors 9 to 15, predicates, projection and a file builder |
| `datagram.py` | result header and the cutting of row data into datagrams |
| `link.py` | link frames with CRC-32, credit units, return-pair messages with `ret_crc8` and the messages taken from the pair |
| `ether.py` | Ethernet II, IPv4 and UDP frame build and a frame checker |
| `scenario.py` | scenario JSON to case files |
| `check.py` | comparison of captured frames with the expected datagrams |
| `cli.py` | command-line entry |

## Commands

| Command | Result |
|---|---|
| `case SCENARIO.json OUTDIR` | writes `link0.frames`, `link1.frames`, `expect.txt` and `summary.json` |
| `check-frames CAPTURE EXPECT [--no-ip-id] [--no-source]` | checks captured frames, exit 0 only when every expected datagram arrived intact and nothing else did |
| `expect TASK.json INPUT OUT [--columnar stub] [-v]` | expected datagrams of one task in `expect.txt` form, `OUT` is a file or `-` |
| `words FRAMES [--epoch E] [--seq S]` | link words of a frames file, one frame per line in hex, numbered from `S` |
| `retmsg --epoch ... --tag HEX` / `retmsg --decode HEX` | encodes or decodes a 96-bit return message |

Every command exits 2 with a message on a bad scenario, a missing file or bad hex.

## Case files

`linkN.frames` holds one frame per line as `TYPE LANE TAG PAYLOAD` (type and lane decimal, tag
as four hex digits, payload as lowercase hex or `-`). Sequence number, epoch and CRC are left to
the controller model. Frames of the tasks on one link interleave one frame at a time in round
robin, each task starting with its OPEN and ending with its END. Tasks that share a lane on one
link are queued one after the other in scenario order, so the controller must wait for the
lane's DONE or ERROR state before it sends the next OPEN. A task whose descriptor is invalid
gets its OPEN only, because the controller may not send data for a lane it does not own.

`expect.txt` holds one line per expected datagram as `PORT TAG DSTMAC DSTIP DSTPORT SRCPORT
PAYLOAD`, where the payload is the whole UDP payload with its result header. Lines are in task
order and, within a task, in datagram order.

`summary.json` lists for each task its name, link, lane, tag, port, format, final lane state
(`DONE`, `ERROR` or `REFUSED`), error code, input bytes, DATA frames, credit units charged, rows
seen (complete rows before any error), rows matched, row data bytes, datagrams, the byte offset
of the error in the task data and, where the scenario gives one, the abort code.

## Scenario schema

A scenario is a JSON object with `tasks` (a list) and two optional keys: `frame_payload`
(largest DATA payload, 1 to 512, default 512) and `columnar` (`full` or `stub`, default
`full`). A task object has the keys below. Byte parameters are one-character strings or
integers.

| Key | Default | Meaning |
|---|---|---|
| `name` | `taskN` | label in reports |
| `link`, `lane` | 0, 0 | link 0 or 1 and lane 0 to 7 |
| `tag` | task index | task tag, four hex digits or an integer |
| `port` | 0 | egress port (values above 3 make a refused descriptor) |
| `format` | `text` | `text` or `columnar`, or a raw format byte |
| `separator`, `terminator`, `quote` | `,`, LF, `"` | text parameters |
| `quoting` | false | quoting enabled |
| `dst_mac`, `dst_ip` | `02:10:00:00:00:01`, `10.0.1.1` | destination addresses |
| `dst_port`, `src_port` | 5000, 4000 | UDP ports |
| `slots` | none | up to eight slot objects, placed in order or at their `slot` index |
| `truth` | every vector true | Python boolean expression over `s0` to `s7` |
| `truth_hex` | | 64 hex digits, descriptor bytes 24 to 55 in order |
| `project` | required | list of projected columns |
| `frame_payload` | scenario value | largest DATA payload for this task |
| `columnar` | scenario value | `stub` expects error 15 for this columnar task |
| `descriptor_patch` | none | list of `[offset, byte]` written into the encoded descriptor |
| `abort` | none | abort code the testbench will cause at an unknown time, or a list of the codes the task may end with (see below) |

A slot object has `column`, `op` (`off`, `==`, `!=`, `<`, `>`, `<=`, `>=`), `type` (`string`,
`decimal`, `date`, `int32`, `int64`, `decimal64`, `date32`) and `scale`. Raw integers are
accepted for the op and the type so that refused descriptors can be written. The constant is
`const`: a string for string slots (UTF-8, at most 32 bytes, its length goes into the scale
byte unless `length` is given), a decimal text with the slot's scale, a `YYYY-MM-DD` date or an
integer for the columnar types. `const_hex` gives string bytes in hex and `key_hex` the 64-bit
key directly.

The task data is given by exactly one of these keys, and no key means an empty task:

| Key | Data |
|---|---|
| `input` | a file, relative to the scenario file |
| `input_text` | the string, UTF-8 |
| `input_hex` | hex bytes |
| `input_repeat` | `{"text" or "hex": ..., "count": N}` |
| `input_parts` | a list of such objects, concatenated (count defaults to 1) |
| `input_columnar` | `{"types": [...], "groups": [[row, ...], ...]}`, a columnar file built from values |

`input_patch` (a list of `[offset, byte]`) and `input_truncate` (a length) are then applied, to
make malformed files.

A task with `abort` is expected to lose its lane to a fault the testbench injects. For it,
`check-frames` accepts any leading part of the normal datagrams followed by the header-only
abort datagram (END and ERROR, the abort code, the next sequence number), or the complete normal
set. For code 18 (port down) and code 19 (core reset) no abort datagram is sent, so any leading
part is accepted. A task that a port down may also abort may have lost datagrams ahead of its
abort datagram, so its abort datagram's sequence number need only be at least the number of
datagrams received. `check-frames` finds these tasks in the `summary.json` next to the expect
file.

## Checking captured frames

The capture holds one frame per line as `PORT HEXBYTES`, from the destination MAC to the FCS.
Every frame must have a good FCS, at least 64 bytes, the port's station MAC
(`02:00:00:00:00:0p`), IPv4 with IHL 5, TOS 0, DF, TTL 64, protocol 17, a correct header
checksum and source 10.0.0.2, consistent lengths, a correct and nonzero UDP checksum and zero
padding. The IPv4 identification must count 0, 1, 2 and so on per port, unless `--no-ip-id` is
given (after a reset of the TX domain, for example). `--no-source` leaves out the source MAC
and IP, for a case that writes new ones, and the testbench then checks them itself. Datagrams are matched per port, tag and
lane in order, so tasks sharing a port may interleave in any way. A missing, extra, reordered or
different datagram, or a task without its END datagram, fails the check, and the report gives
the expect line and the decoded headers of both datagrams.

## Return-pair CRC

`ret_crc8` covers message bits [87:16] as nine bytes, bits [23:16] first and bits [87:80]
last. Each byte is shifted in MSB first into a CRC-8 with polynomial 0x07, initial value 0xFF,
no reflection and no final XOR (the check value of `123456789` is 0xFB). The result
is stored in bits [95:88]. Note that the message itself is sent LSB first, so a serial
implementation must hold each byte before it enters the CRC.

`decode_return` checks one message on its own. `taken_returns` scans a list of pair bits and
returns the messages that the controller takes, those that pass `decode_return` and are
followed at bit 96 by the sync word of the next message.

## Interpretations

The model settles the following points. They belong to the specification as well.

Descriptor:

* The range checks apply to all eight slots, also to slots whose op is off. Byte 3 is checked
  as a scale (at most 15) only for decimal slots and as a length (at most 32) only for string
  slots. It is ignored for the other types.
* The separator, terminator and quote checks apply only to text tasks.
* Reserved bytes are not checked.

Keys:

* A decimal may have an empty integer part or an empty fraction after the point (`.5` and `1.`
  are valid), but needs at least one digit. Every digit as written counts, so leading zeros are
  integer digits and trailing zeros are fraction digits (`1.50` with scale 1 is error 7).
* A field that breaks the shape and also has too many digits gives error 6.
* A quoted field is malformed for a decimal slot (error 6) and for a date slot (error 8, because
  the quote is not a digit), also when it is `""`. An empty field is NULL for both.
* Year 0000 is accepted and is a leap year.

Text rows:

* An error is placed at a byte. Errors 1 and 2 are at the offending byte, error 3 at the end of
  the task data, error 4 at the byte in row position 1,024 (counting from 0, the virtual
  terminator of a final unterminated row included) and error 5 at the 64th unquoted separator
  of a row. Errors 6, 7 and 8 are at the separator, terminator or end of data that closes the
  field, so a decimal field that is too long for the row gives error 4.
* When two errors fall on one byte, the key error of the field closed there comes first, then
  error 5, then error 4. When several slots check one field, the lowest slot decides.
* Rows that ended before the error byte are kept. The row that holds it is dropped.

Columnar files:

* Reserved bytes and zero padding are not checked. The type byte must be 0 to 4.
* Only slots whose op is not off are checked against the columns, in slot order, each for a
  missing column (14) before its type (13). The projected columns are checked after the slots.
* Within a group the checks run in this order: group length (a multiple of 4, at most 4,096, at
  least the metadata) and a row count of at least 1 (both error 10), then the column lengths
  (error 11, which includes a string column whose length is not a multiple of 4), then data
  cut short by the end of the task (error 10), then the string columns in column order
  (error 12). Data that ends inside the file header gives error 9, and data that ends inside a
  group header or its metadata gives error 10.
* A string value occupies its 2-byte length, its bytes and zero padding to a multiple of 4
  bytes counted from the length field. Values must fill the column exactly.
* A malformed group is dropped whole, while the rows of earlier groups are kept.
* With an empty projection mask a columnar row projects to no bytes. Such a row does not start
  in any datagram and is not counted in the row count.

Datagrams:

* A datagram is closed when it holds 1,456 bytes of row data. Row data of an exact multiple of
  1,456 bytes is therefore followed by an empty END datagram, and a task without matching rows
  sends one empty END datagram.
