# Management unit testbench

`tb_mgmt` drives `mgmt` through its pins only. A BMC model clocks the SPI register port at
6.25 MHz, with 4 ns of board and input delay on every input and 9 ns on MISO, and picks one
of three SCK shapes per transaction (80/80 ns, 30/130 ns and 130/30 ns high and low time)
at a random phase against `clk_core`. It takes each MISO bit at its SCK rising edge and fails
a run if MISO changed less than 10 ns before that edge or within 5 ns after it. A flash model
of a 128 Mbit SPI NOR part answers WREN, WRDI, RDSR, READ, PP and SE through the USRMCLK
model, with 6 ns of clock delay, 8 ns of output delay and 3 ns of return delay. It protects
nothing itself. A clause 22 PHY model serves addresses 0 to 3 and returns read data 300 ns
after the rising MDC edge.

The testbench checks the following:

- identification, defaults, burst writes and reads, read-only and reserved addresses,
  unknown commands, and words cut short by `bmc_csn`
- the status registers, every `ALERT` event, W1C clears, an event in the cycle of its clear,
  and `bmc_alert_n` against `ALERT_MASK`
- every counter at its address after its stored words are preloaded, the unused slots of
  the counter table, the shadow after two low words, after a burst and after a prefetched
  low word that was never sent
- a counter read racing an increment, against the value at the snapshot edge, for a port
  counter and a lane counter at 1, 3, 0x80 and 0x100 per cycle, both across the carry
  into the high word
- each of the link payload bytes, link discards, port transitions to down, port FCS errors
  and port ARP drops read before and after a known number of events, the payload bytes at
  512 bytes every 105 cycles (a full link) through a wrap of the low bits, the discards as
  pulses on `frame_discard`
- every link and lane counter wrapping at its own rate (up to 255 per cycle) and random
  task events and discards, while the BMC reads the row data bytes of lane 5 24 times
  through more than five wraps and the carry into the high word, then every counter
- every counter preset 64 below bit 32, advanced across it at its own rate and read, and
  then the same below bit 48
- a TX reset, during which a port counter reads 0, after which the port counters count
  from 0 and the others keep their values
- a core reset during which the link counters go on counting and read 0 until two cycles
  after the release, while the lane counters, task counts and link discards restart from 0

`tb_counter_sources` checks the counts where they are made, in `link_rx`, `task_mgr` and
`udp_mac_top`:

- the payload bytes of 200 link frames (130 of 512 bytes, then random lengths, with CTRL
  and END frames), against the sum of their lengths, with bad CRCs and frames out of
  sequence in between that must not count. The training of `link_rx` is bypassed by forcing
  its word, frame nibble and training-done signals. The `clk_core` copy of the count must
  never step back or jump by more than 1,024, and must come back to the same value after a
  core reset
- the discard pulses of `task_mgr` for DATA frames to lanes that are not open, to an open
  lane with another tag, from the other link and after the lane has ended, and none for an
  END frame, for the owner's own DATA or for an empty DATA frame of the owner
- the transitions to down of the four ports over 120 random changes of the in-band status
  and the RXC fault input, against the changes made and against the rising edges of
  `port_down`
- a transaction across the release of the core reset, one that starts in the first cycle
  after the release, the outputs during each reset, and the PHY reset time
- MDIO write and read frames, the MDC period, a command written while one runs, and
  `MDIO_CMD` and `MDIO_DATA` reading 0 after a management reset that follows a read of
  non-zero data, with the next read returning its data
- the page buffer, erase, program, read page, region CRC with its jump check, a region
  across a sector boundary, an empty region, a two-page update, eleven refused commands
  that must leave the flash untouched, a command refused while one runs, settings written
  while busy, failed jump checks, and a flash whose write never finishes

## Running

`bash tb/unit/mgmt/run.sh` lints the unit, builds both testbenches in Verilator and runs
each with two seeds. Eight more runs must fail: `+late_miso` delays MISO by a further 120 ns
at the BMC, `+corrupt_program` makes the flash model flip a bit of a programmed page, which
the read-back CRC must reveal, `+corrupt_upper` flips bit 16 of the stored low word of
the watched counter in the wrap test, as a lost wrap would, and `+miss_discard` loses the
last of the requested discard pulses of link 0 on its way to the unit. `+store_bits=32`
and `+store_bits=48` cut the stored high words to 0 and 16 bits during the carry test,
which gives the widths of 32 and 48 bits that the port counters had before, and must fail
on the carry across bit 31 and bit 47. `+addr_glitch` moves `FLASH_ADDR` in the cycle in
which the flash controller takes a command, which its own simulation check must stop on,
because the command check is registered from the address of the cycle before. In
`tb_counter_sources`, `+lose_bytes` forces one accepted frame's byte step to 0,
`+count_drops` counts every DATA frame that the distributor drops, the empty frame for an
open lane included, and `+ignore_fault` cuts the RXC fault of port 1 off from the unit.
Output goes to `build/mgmt/unit/`.

`bash tb/unit/mgmt/timing.sh` synthesizes the unit and places and routes it out of context
with `clk_core` at 133.3 MHz and `clk_ref` at 33.3 MHz (`SPEED=7` for grade 7). Output goes
to `build/mgmt/timing/`.

`bash tb/unit/mgmt/area.sh` does the same for `mgmt_card`, which connects `mgmt` as
`qf_card_top` does. The counters have the widths of their sources there (16 bits per
counter), and the task events, the lane status of the task manager and `task_error` are
inputs. It writes `stat` of the flat netlist and places and routes it with `clk_core` at
135 MHz. Output goes to `build/mgmt/area/`. Every script takes
another output folder from `MGMT_BUILD`.

| Run | Result |
|---|---|
| Seeds 1 and 2 | pass |
| `+late_miso` | fails on the MISO setup check |
| `+corrupt_program` | fails on the read-back CRC |
| `+corrupt_upper` | fails on the wrapping counter |
| `+miss_discard` | fails on the discards of link 0 |
| `+store_bits=32` | fails on the carry across bit 31, every counter |
| `+store_bits=48` | fails on the carry across bit 47, every counter |
| `+addr_glitch` | stops on the flash controller's address check |
| `tb_counter_sources`, seeds 1 and 2 | pass |
| `+lose_bytes` | fails on the link payload bytes |
| `+count_drops` | fails on the discard pulses of link 0 |
| `+ignore_fault` | fails on the transitions to down of port 1 |

## Behaviour fixed by the RTL

These points are not stated in the interface document and are checked here:

- A low word counts as read once the BMC has sampled the first bit of its data. Only then
  does its high half move into the shadow, so a low word that the port fetched ahead of a
  transaction's end leaves the shadow alone.
- A high word that is the first word of a transaction returns the shadow. Later in a burst
  it returns the high half of the low word just before it.
- Unused counter slots (0x010C to 0x010F of each link, for example) read 0, high words too.
- The counter snapshot is taken on the third clock edge after the read is issued to the
  visit pipeline, which is two to four cycles after `rd_req`, depending on the visit
  already in flight. The testbench takes its expected value from the counter at the edge
  on which the read's copy is loaded.
- A core reset clears the stored words of the lane counters and task counts but not those
  of the link counters, which only configuration clears, nor those of the port counters,
  which restart with the TX reset.
- A task counts as aborted when its lane is released with status 4 (aborted).
- The discard count of link n is kept in the eighth slot of lane n, so the clearing pass
  after a core reset restarts it with the lane counters.
- A command code that is not 0x02 or 0x0B is ignored until `bmc_csn` rises, and MISO stays
  low throughout.
- `ALERT` bits 0 to 7 count edges of the status inputs only from the second cycle after a
  core reset.
- `MDIO_DATA` bit 16 is cleared when a read starts and set when it ends. Write frames leave
  it alone.
- While the flash controller is busy, writes to `FLASH_ADDR`, `FLASH_LENGTH`,
  `FLASH_JUMP_CRC` and `FLASH_PAGE` are ignored.
- `FLASH_STATUS` bit 1 is cleared when a command is accepted. Bits 2 to 4 are cleared by every
  accepted command.
- Code 3 (read page) is refused unless `FLASH_ADDR` is page aligned. Codes 4 and 5 take any
  address, and a region that runs past the end of the flash wraps to address 0, as the
  part's READ command does.
- A timeout ends the command with bit 4 set and `ALERT` bit 8, and the next command is
  accepted.
- The page buffer is a block RAM that is not cleared by a core reset.

## Read path

Every readable register and counter has a gated copy without a reset. A read loads the
copy of its address while every other copy is held at 0, so the read multiplexer becomes
an OR of the copies. The address is split into a block (counters) or group of eight words
(registers), which drives the copies' synchronous reset, and a position within it, which
drives their clock enable, so the selection itself takes no LUTs.

The counters of the links, lanes and ports are not copied inside the unit. `mgmt_counters`
exports a registered select per block and a one-hot kind select, and the top level places a
tap (`counter_tap`) beside each block, which registers the selects, loads the selected
counter in the cycle after and holds 0 otherwise. The unit registers the taps and ORs
them. When this was built, 352 counter wires ran from the blocks to the unit instead of
1,888 (224 now that every tap is 16 bits wide), and the copy registers are gone (out of context, 2,389 flops
and 2,140 cells against 5,381 and 3,025 before).

| Build | Before | After |
|---|---|---|
| `area.sh`, TRELLIS_COMB | 3,608 | 2,341 |
| `area.sh`, TRELLIS_FF | 1,832 | 4,450 |
| `area.sh`, `clk_core` | 157.4 MHz | 148.3 MHz |
| `timing.sh`, TRELLIS_COMB | 5,986 | 3,535 |
| `timing.sh`, TRELLIS_FF | 2,112 | 7,820 |
| `timing.sh`, `clk_core` | 128.2 MHz | 135.7 MHz |

The 2,341 cells in the card stay above the 2,000 that were aimed for. The OR of the
2,752 counter bits that the card drives needs at least (2,752 − 48) / 3 = 901 LUT4 on its
own, and the rest of the unit (SPI port, registers, MDIO, flash update) takes about 1,390.

## Counter extension

The link, lane and port counters wrap at 16 bits in their units. The management unit keeps
the 64-bit value of each of them in one DP16KD, as two 32-bit words per slot, so the block
holds the counter's last sample in bits [15:0] of word 0 and the bits above it in the rest.
A scan visits the 112 slots of the two links, eight lanes and four ports in turn, one every
second cycle. A visit loads the counter's tap, reads both words and adds the counter's
advance since the last visit. That advance is the carry out of the old low bits plus the
inverted sample, which is set exactly when the counter has wrapped, so the sum needs no
comparator. A counter is extended exactly while it advances by less than 2^16 between two
visits. A pass takes 224 cycles and a read delays it by at most three more. The fastest
counter, the link payload bytes, advances by at most 1,760 between visits, as the
interface document derives in its section on counters.

A low-word read takes the place of the next scan visit for its own slot, so the low bits
come from the live counter and the high bits from the same visit, and a wrap since the last
scan is carried. A visit to the slot that the visit before was still writing waits one
cycle. No test forces that case, and the testbench also passes without the wait, because
the stale words then only move the counter's baseline back by one visit.

The port counters are cleared by the TX reset, which `port_restart` brings to the unit.
It sets a count of two passes, and while the count is not 0 a port visit takes the sample
as the counter's whole value. The count is taken with the visit at the edge that loads
the tap, so a sample and its flag belong to the same instant. The core reset leaves the
count and the port words alone.

A visit issued in cycle 0 loads `block_select` and `kind_select` at edge 1. The tap
registers them at edge 2 and loads the counter at edge 3, the unit registers the tap at
edge 4 and the OR of the taps at edge 5, and the sum is written at edges 6 and 7. The
task and discard counts inside the unit take their selects two cycles late, so they
arrive with the taps. The memory read is issued in cycles 3 and 4, so the words read and
written by one visit are as far apart as before, and the hazard check is unchanged.

The tasks opened and aborted per lane are counted from `task_open` and from `lane_release`
with status 4 in eight-bit counters, which the same visits extend with their carry into
bit 8. At one event per cycle, eight bits hold the events of a whole pass. The DATA frames
discarded per link are counted from `frame_discard` in 16-bit counters.

The memory starts at 0 from configuration. After a core reset the scan starts at lane 0
and its first pass writes the lane slots from 0, so reads wait until it ends (192 cycles).
The link slots keep their words, because the link counters are only cleared by
configuration, and they are first visited after their synchronizers have settled. A link
counter that advances by 2^16 or more while `clk_core` is held in reset loses those wraps.

| Port | Width | Meaning |
|---|---|---|
| `task_open` | 8 | Pulse, a task is opened on lane l |
| `lane_release` | 8 | Pulse, lane l is released |
| `lane_status` | 24 | Final status of lane l in bits [3l+2:3l], valid with `lane_release` |
| `frame_discard` | 2 | Pulse, a DATA frame of link n is discarded by the distributor |
| `link_select`, `lane_select`, `port_select` | 2, 8, 4 | Output, loads the tap of link n, lane l or port p |
| `kind_select` | 8 | Output, one-hot counter within the selected block |
| `link_taps`, `lane_taps`, `port_taps` | 32, 128, 64 | 16-bit taps. Link counter 5 and lane counters 0 and 6 are counted in the unit and have no tap |
| `port_restart` | 1 | The port counters are in reset (the TX reset in `clk_core`) |

| Build | Before | After |
|---|---|---|
| `area.sh`, TRELLIS_COMB | 2,341 | 2,373 |
| `area.sh`, TRELLIS_FF | 4,450 | 3,707 |
| `area.sh`, DP16KD | 1 | 2 |
| `area.sh`, `clk_core` | 160.1 MHz | 164.6 MHz |
| `timing.sh`, TRELLIS_COMB | 3,535 | 2,792 |
| `timing.sh`, `clk_core` | 135.7 MHz | 161.0 MHz |

The card column before had 48-bit lane counters in `mgmt_card`, and the `timing.sh`
column before is the one of the read path table above. With 16-bit lane counters
and without the extension, the unit took 1,905 cells and 1 DP16KD at 167.8 MHz in the same
build, so the extension and the task counters cost 468 cells and one DP16KD. Of these, the
sixteen task counters with their copies take about 210 and the update adder, the scan and
the read reply the rest.

The link payload bytes and discards and the three further counters of each port
(transitions to down, bad FCS, ARP requests dropped) cost 201 cells and 481 flops in the
card build, most of them the gated copies of the twelve 32-bit port counters.

| Build | Before | After |
|---|---|---|
| `area.sh`, TRELLIS_COMB | 2,373 | 2,574 |
| `area.sh`, TRELLIS_FF | 3,707 | 4,188 |
| `area.sh`, DP16KD | 2 | 2 |
| `area.sh`, `clk_core` | 164.6 MHz | 159.7 MHz |

With the lane status inputs and `task_error` driven, synthesis gives 69 more LUT4 and 169
more flip-flops than with them tied to 0 (2,285 against 2,216 LUT4 and 3,049 against
2,880 TRELLIS_FF in `stat` of the flat netlist), most of them the gated copies of the
eight `LANE_STATUS` words. The tables above were placed and routed without them.
