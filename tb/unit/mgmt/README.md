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
- every counter at its address, the unused slots of the counter table, the shadow after two
  low words, after a burst and after a prefetched low word that was never sent, and a
  counter read racing an increment of 1, 3, 0x10000 and 0x7FFFFFFF per cycle against the
  value at the snapshot cycle
- a transaction across the release of the core reset, one that starts in the first cycle
  after the release, the outputs during each reset, and the PHY reset time
- MDIO write and read frames, the MDC period, and a command written while one runs
- the page buffer, erase, program, read page, region CRC with its jump check, a region
  across a sector boundary, an empty region, a two-page update, eleven refused commands
  that must leave the flash untouched, a command refused while one runs, settings written
  while busy, failed jump checks, and a flash whose write never finishes

## Running

`bash tb/unit/mgmt/run.sh` lints the unit, builds the testbench in Verilator and runs it
with two seeds. Two more runs must fail: `+late_miso` delays MISO by a further 120 ns at
the BMC, and `+corrupt_program` makes the flash model flip a bit of a programmed page, which
the read-back CRC must reveal. Output goes to `build/mgmt/unit/`.

`bash tb/unit/mgmt/timing.sh` synthesizes the unit and places and routes it out of context
with `clk_core` at 133.3 MHz and `clk_ref` at 33.3 MHz (`SPEED=7` for grade 7). Output goes
to `build/mgmt/timing/`.

`bash tb/unit/mgmt/area.sh` does the same for `mgmt_card`, which connects `mgmt` as
`qf_card_top` does. The counters have the widths of their sources there (16 bits per link
counter, 32 or 48 per port counter, 48 per lane counter) and the lane status inputs are 0,
so synthesis prunes the unused bits. It writes `stat` of the flat netlist and places and
routes it with `clk_core` at 135 MHz. Output goes to `build/mgmt/area/`. Every script takes
another output folder from `MGMT_BUILD`.

| Run | Result |
|---|---|
| Seeds 1 and 2 | pass |
| `+late_miso` | fails on the MISO setup check |
| `+corrupt_program` | fails on the read-back CRC |

## Behaviour fixed by the RTL

These points are not stated in the interface document and are checked here:

- A low word counts as read once the BMC has sampled the first bit of its data. Only then
  does its high half move into the shadow, so a low word that the port fetched ahead of a
  transaction's end leaves the shadow alone.
- A high word that is the first word of a transaction returns the shadow. Later in a burst
  it returns the high half of the low word just before it.
- Unused counter slots (0x010C to 0x010F of each link, for example) read 0, high words too.
- The counter snapshot is taken three `clk_core` cycles after the last address bit or the
  first bit of the previous word is sampled. The testbench takes its expected value from
  the counter in the cycle in which the selected counter's gated copy is loaded, and a
  high half taken one cycle late fails the racing reads with step 0x7FFFFFFF.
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
