================================
rancor-qf ports and registers
================================

.. |pending| replace:: **[pending]**

.. contents::
   :depth: 2

This document gives what is seen at the card's ports and registers. The link
protocol, the task and data formats, the datagrams, the clocks and resets and the
balls of every port are in the specification.

Top-level ports
===============

.. list-table:: Ports of ``qf_card_top``
   :header-rows: 1
   :widths: 24 8 8 12 14 34

   * - Port
     - Dir
     - Width
     - Standard
     - Clock
     - Function
   * - ``clk_ref``
     - in
     - 1
     - LVCMOS25
     - itself
     - 25 MHz reference, PLL input, free running
   * - ``link0_clk_p``, ``link1_clk_p``
     - in
     - 1
     - LVDS
     - itself
     - Forwarded link clock, 250 MHz
   * - ``link0_frame_p``, ``link1_frame_p``
     - in
     - 1
     - LVDS
     - link clock
     - Frame pair, 500 Mb/s DDR
   * - ``link0_data_p``, ``link1_data_p``
     - in
     - 8
     - LVDS
     - link clock
     - Data pairs, 500 Mb/s DDR, pair *k* carries bit *k* of each byte
   * - ``link0_ret_p``, ``link1_ret_p``
     - out
     - 1
     - LVDS
     - ``linkN_sclk``
     - Return pair, 250 Mb/s, 96-bit messages
   * - ``eth_txc``
     - out
     - 4
     - LVCMOS25
     - ``clk_tx90``
     - RGMII transmit clock, 125 MHz, one per port
   * - ``eth_tx_ctl``
     - out
     - 4
     - LVCMOS25
     - ``clk_tx``
     - RGMII ``TX_CTL``, DDR
   * - ``eth_txd``
     - out
     - 16
     - LVCMOS25
     - ``clk_tx``
     - RGMII ``TXD``, DDR, port *p* on bits [4\ *p* + 3:4\ *p*]
   * - ``eth_rxc``
     - in
     - 4
     - LVCMOS25
     - itself
     - RGMII receive clock, 125 MHz, on PCLK pins
   * - ``eth_rx_ctl``
     - in
     - 4
     - LVCMOS25
     - ``rxcN``
     - RGMII ``RX_CTL``, DDR
   * - ``eth_rxd``
     - in
     - 16
     - LVCMOS25
     - ``rxcN``
     - RGMII ``RXD``, DDR, port *p* on bits [4\ *p* + 3:4\ *p*]
   * - ``mdc``
     - out
     - 1
     - LVCMOS25
     - ``clk_core``
     - MDIO clock, 2.5 MHz
   * - ``mdio``
     - inout
     - 1
     - LVCMOS25
     - ``clk_core``
     - MDIO data, pull-up
   * - ``phy_rst_n``
     - out
     - 1
     - LVCMOS25
     - ``clk_ref``
     - Reset of the four PHYs, active low
   * - ``flash_csn``
     - out
     - 1
     - LVCMOS33
     - ``clk_core``
     - Flash chip select on the CSSPIN ball, active low
   * - ``flash_mosi``
     - out
     - 1
     - LVCMOS33
     - ``clk_core``
     - Flash data in. The flash clock leaves through USRMCLK
   * - ``flash_miso``
     - in
     - 1
     - LVCMOS33
     - ``clk_core``
     - Flash data out
   * - ``bmc_sck``
     - in
     - 1
     - LVCMOS33
     - none
     - BMC SPI clock, up to 6.25 MHz, oversampled
   * - ``bmc_csn``
     - in
     - 1
     - LVCMOS33
     - none
     - BMC SPI chip select, active low
   * - ``bmc_mosi``
     - in
     - 1
     - LVCMOS33
     - none
     - BMC SPI data to the card
   * - ``bmc_miso``
     - out
     - 1
     - LVCMOS33
     - ``clk_core``
     - BMC SPI data to the BMC, driven low while ``bmc_csn`` is high
   * - ``bmc_alert_n``
     - out
     - 1
     - LVCMOS33
     - ``clk_core``
     - Alert to the BMC, active low, asserted while an unmasked alert bit is set

Only the P side of a differential pair is named in the design. The states of the
outputs while their domain is in reset are given in the specification.

Link ports
==========

The link pairs follow the specification's link physical layer and frames. The
receiver trains a DELAYF per pair on the training pattern and parks it in the
center of the widest stable window, so the capture has no fixed clock-to-data
relation and its budget is one of eye width (section `Timing budgets`_). No register
reports the window found for each pair in this release.

The return pair is launched by an ODDRX1F on ``linkN_sclk``. Its unit interval is
4 ns, and the controller finds the bit phase itself, so the card adds no budget
beyond the ODDRX1F's output timing.

RGMII ports
===========

Each port is a gigabit RGMII port. The transmit side sends datagram frames and ARP
replies. The receive side reads in-band status, PAUSE frames and ARP requests.
Frames are sent only while the port is enabled and up.

Transmit timing
---------------

``TXD`` and ``TX_CTL`` are launched by ODDRX1F on both edges of ``clk_tx``, and
``TXC`` by an ODDRX1F on ``clk_tx90``, so every ``TXC`` edge is 2 ns after the data
changes. The PHY must be set to add no transmit clock delay. The budget is in
section `Timing budgets`_.

Receive timing
--------------

The PHY works in RGMII-ID mode and delays ``RXC`` so that its edges are centered
in the data. ``RXC`` enters on a PCLK pin and clocks an IDDRX1F per data pin. The
budget is in section `Timing budgets`_.

In-band status
--------------

Between frames the PHY sends its link status on ``RXD`` with ``RX_CTL`` low: bit 0
link up, bits [2:1] speed (0 10 Mb/s, 1 100 Mb/s, 2 1,000 Mb/s), bit 3 full duplex.
The port is up while the status shows link up at 1,000 Mb/s full duplex, ``RXC``
is within 125 MHz ± 1 %, and the port is enabled. It is down otherwise, and every
task bound to it is aborted with code 18. A PHY that sends no in-band status keeps
its port down.

A port that goes down completes the frame on the wire and starts no other, and it
drops the datagrams in its two staging buffers. Their tasks are aborted, also a task
that a link loss has aborted before, so no datagram of a task is sent after one that
its port dropped. A task is reported DONE or ERROR only once its port has sent every
datagram of it and the in-band status has shown the link up, with ``RXC`` running,
until at least 248 ns after the end of the last frame at the pins (the
specification's lane release). A task whose frame was on the wire when the link went
down or ``RXC`` stopped, or ended less than that before it, is reported ABORTED with
code 18. For a stop of ``RXC`` this holds when the stop lasts the 2 µs of stop
detection.

PAUSE and ARP
-------------

A received MAC control frame with EtherType 0x8808, opcode 0x0001 and a good FCS
sets the port's pause timer to its 16-bit quanta. The pause runs from the PAUSE
frame's reception for quanta × 512 bit times (512 ns per quantum at 1,000 Mb/s), as
the pause timer of IEEE 802.3 Annex 31B does, and the port starts no frame in that
time. A frame in progress is completed. A quanta of 0 ends the pause.

A received ARP request (EtherType 0x0806, hardware type 1, protocol type 0x0800,
operation 1) whose target IP is the card IP is answered with an ARP reply from
the port's station MAC. The reply is sent between datagrams, ahead of the next
one. A second request that arrives while a reply is still pending is dropped and
counted, and the pending reply is sent unchanged. Every other received frame is
dropped. The card does not resolve destination addresses itself, because each task
carries its destination MAC.

A port that is down answers no ARP request. When a port goes down, its pause ends
and a pending ARP reply is dropped.

The pause quanta and the ARP request cross from ``rxcN`` to ``clk_tx`` in a
handshake that holds them until they are acknowledged, about 110 ns from request
to acknowledge.

MDIO and PHY reset
==================

The card is the only MDIO master. MDC runs at 2.5 MHz (``clk_core`` divided by 40)
and every transaction is a clause 22 frame with a 32-bit preamble. The card drives
MDIO on the falling edge of MDC and samples read data on the rising edge, 400 ns
after the PHY was clocked, as clause 22 allows up to 300 ns for the PHY's output.
PHY address *p* is the PHY of port *p*.

Transactions are started through ``MDIO_CMD``. The card itself sends no MDIO
frame, so the BMC sets each PHY to send in-band status, to use RGMII-ID receive
delay and no transmit delay at start-up (the PHY's own registers, a board
assumption). MDIO polling of the PHY status by the BMC is a backup outside the
abort budget.

``phy_rst_n`` is driven low from configuration until 250,000 ``clk_ref`` cycles
(10 ms) after the power-on counter expires (assumed PHY requirement) and high
afterwards. It is driven from ``clk_ref``, so a later reset of ``clk_core`` does
not reset the PHYs.

BMC register port
=================

The BMC reaches the registers through an SPI slave in mode 0 (SCK idle low, data
sampled on the rising edge). Every SPI input is oversampled in ``clk_core``
through two flops, so the port has no clock of its own.

Transactions
------------

A transaction starts when ``bmc_csn`` falls and ends when it rises. Every field is
sent most significant bit first.

.. list-table:: Transaction format
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Content
   * - Command
     - 8
     - 0x02 write, 0x0B read. Any other command is ignored until ``bmc_csn`` rises
   * - Address
     - 16
     - Word address of the first register
   * - Turnaround (read only)
     - 8
     - ``bmc_miso`` is 0
   * - Data
     - 32 per word
     - One or more words. The address increments by one after each word

A write takes effect two ``clk_core`` cycles after the 32nd bit of its word is sampled,
because the write is registered once more where it leaves the port. A word cut short by
``bmc_csn`` is not written. A read captures the first register when the last
address bit is sampled, and each following register when the first bit of the
previous word is launched, so every register is captured at least eight SCK
periods before its first bit is sent. Reads of reserved addresses return 0 and writes to them are ignored. After the
power-on or PLL-lock reset of ``clk_core`` the port accepts a transaction only after
it has seen ``bmc_csn`` high. A core reset from ``RESET`` does not reach the port.

Timing
------

``bmc_sck``, ``bmc_csn`` and ``bmc_mosi`` each pass through two flops of
``clk_core`` (10 ns), and a third flop on SCK detects its rising edge. MOSI is
taken from the same stage as the detected SCK edge. MISO changes on the detected
rising edge, the same edge on which the BMC has just sampled the previous bit, so
the new bit has nearly a whole SCK period to reach the BMC.

.. list-table:: Requirements on the BMC
   :header-rows: 1
   :widths: 60 40

   * - Parameter
     - Value
   * - SCK period
     - 160 ns or more (6.25 MHz)
   * - SCK high time and low time
     - 30 ns or more each (three ``clk_core`` cycles)
   * - ``bmc_csn`` low to first SCK rising edge
     - 40 ns or more
   * - Last SCK falling edge to ``bmc_csn`` high
     - 40 ns or more
   * - ``bmc_csn`` high between transactions
     - 40 ns or more
   * - MOSI stable around the SCK rising edge
     - from 10 ns before to 30 ns after

The MISO and MOSI margins are derived in section `Timing budgets`_.

Timing budgets
==============

Every external interface has a budget below, with each item at its worst. A figure of
the LFE5U-85F is cited from the vendor's documents by title and section. A figure
of the board, the controller, a PHY, the BMC or the flash part is marked as
assumed, and so is a device figure that was looked for in the vendor's documents and
not found. The figures of the clause 22 management interface are those of IEEE
802.3, clause 22.

.. list-table:: Margins
   :header-rows: 1
   :widths: 26 16 22 36

   * - Interface
     - Rate
     - Worst margin
     - Limited by
   * - Link capture, per pair
     - 500 Mb/s
     - ±405 ps, none at the smallest window that training accepts
     - Drift after training (assumed)
   * - Link skew across pairs
     - 500 Mb/s
     - 1,700 ps
     - The aligner's range of one bit time
   * - RGMII transmit
     - 125 MHz DDR
     - 0.3 ns
     - Output skew of the card and PHY requirement (assumed)
   * - RGMII receive
     - 125 MHz DDR
     - 1.1 ns less the device's setup or hold, not known
     - Device figure not read
   * - BMC SPI, MISO
     - 6.25 MHz
     - 17 ns hold, 97 ns setup
     - BMC hold time (assumed)
   * - BMC SPI, MOSI
     - 6.25 MHz
     - 7 ns
     - Latest capture after the SCK edge
   * - MDIO
     - 2.5 MHz
     - None on the MDC period, 3 ns read hold
     - Clause 22 minimum period, assumed output delays
   * - Configuration flash
     - 12.5 MHz
     - 22 ns
     - MCLK delay through USRMCLK (assumed)

Link capture
------------

Each pair is sampled by an IDDRX2F on the 250 MHz edge clock after its own DELAYF.
Training parks every pair at the center of the widest window of taps in which 64
samples agree, so the static phase of clock and data drops out and the budget is
one of eye width. The search and its figures are those of the specification
(section on training).

.. list-table:: Eye of one pair at the sampling point
   :header-rows: 1
   :widths: 52 12 36

   * - Item
     - ps
     - Source
   * - Unit interval at 500 Mb/s
     - 2,000
     - Link rate
   * - Jitter and duty-cycle distortion of the controller's output
     - −200
     - Assumed (controller)
   * - Inter-symbol interference and crosstalk on the board
     - −150
     - Assumed (board)
   * - Sampling window of the IDDRX2F, 320 ps setup and 320 ps hold
     - −640
     - ECP5 and ECP5-5G High-Speed I/O Interface, section on timing analysis of
       receive centered interfaces, its example of a GDDRX2 input at 400 MHz
   * - Window seen by the eye search, about 40 taps
     - 1,010
     -
   * - Parking error, one tap at each edge of the window and half a tap at the center
     - −50
     - DELAYF step of about 25 ps, ECP5 and ECP5-5G Family Data Sheet, section on
       the input delay, as the specification cites it. Not found again in the
       documents searched
   * - Drift of the data-to-clock phase after training (temperature and supply)
     - −150
     - Assumed
   * - Margin, ±405 ps about the sampling point
     - 810
     -

The sampling window is the technical note's example at 800 Mb/s, the fastest rate
of that interface, and not the data sheet's figure for speed grade 8, which was not
found in the documents searched. The 128 taps span 3,200 ps, which must hold one
unit interval and one whole window wherever the clock phase falls, 2,000 + 1,010 =
3,010 ps, so 190 ps of range are spare. The spread of the tap step over process,
voltage and temperature was not read. A step 6 % short of 25 ps would leave no whole
window in range for some phases, and training would then park in a cut window.

Training accepts a pair whose window is 12 taps (300 ps). Such a pair has ±150 ps
about its center less half a tap of parking, ±137 ps, which the assumed drift of
150 ps uses up, so the smallest accepted window has no margin. A link that drifts
out of its window sees CRC errors, and after 16 in a row it retrains.

.. list-table:: Skew across the pairs of one link
   :header-rows: 1
   :widths: 52 12 36

   * - Item
     - ps
     - Source
   * - Output skew between the controller's pairs
     - ±200
     - Assumed (controller)
   * - Length mismatch between the pairs on the board
     - ±100
     - Assumed (board)
   * - Skew tolerated: each pair has its own DELAYF, and the aligner takes a data pair
       from one bit time behind the frame pair to two ahead of it
     - 2,000
     - Specification, section on training
   * - Margin
     - 1,700
     -

The top-level cases train with a skew of up to 300 or 400 ps per pair (``smoke``,
``short``).

The return pair is launched by an ODDRX1F on ``linkN_sclk`` at 250 Mb/s, and the
controller finds its bit phase itself (assumed controller feature), so it has no
budget on the card's side.

RGMII transmit
--------------

Data and ``TX_CTL`` leave ODDRX1F cells on ``clk_tx`` and ``TXC`` an ODDRX1F on
``clk_tx90``, so the PHY sees each ``TXC`` edge 2 ns after the data changes.

.. list-table:: Transmit budget at the PHY, each edge
   :header-rows: 1
   :widths: 46 10 10 34

   * - Item
     - Setup, ns
     - Hold, ns
     - Source
   * - Offset of ``TXC`` from the data, 90 degrees at 125 MHz
     - 2.0
     - 2.0
     - PLL phase of ``clk_tx90``
   * - Output skew between ``TXC`` and the data, one bank, two primary clocks
     - −0.5
     - −0.5
     - Assumed, the data sheet's figure for generic DDR X1 outputs was not found
   * - PLL phase error and jitter
     - −0.1
     - −0.1
     - Assumed, not found
   * - Trace mismatch on the board
     - −0.1
     - −0.1
     - Assumed (board)
   * - Setup and hold of a PHY without transmit delay
     - −1.0
     - −1.0
     - Assumed (PHY)
   * - Margin
     - 0.3
     - 0.3
     -

For comparison, the High-Speed I/O Interface technical note (section on timing
analysis of transmit aligned interfaces) gives 0.16 ns either side for a GDDRX2
output on the edge clock at 400 MHz. The ports use X1 outputs on primary clocks, for
which 0.5 ns is assumed.

RGMII receive
-------------

``RXC`` enters on a PCLK pin and reaches the IDDRX1F of each data pin through a
primary clock. The PHY delays ``RXC`` to the center of the data (RGMII-ID).

.. list-table:: Receive budget at the card, each edge
   :header-rows: 1
   :widths: 46 10 10 34

   * - Item
     - Setup, ns
     - Hold, ns
     - Source
   * - Data valid around the delayed ``RXC`` at the PHY's pins
     - 1.2
     - 1.2
     - Assumed (PHY)
   * - Trace mismatch between ``RXC`` and the data on the board
     - −0.1
     - −0.1
     - Assumed (board)
   * - Setup and hold of a centered generic DDR X1 input clocked from a PCLK pin
     - *t*\ :sub:`SU`
     - *t*\ :sub:`HO`
     - ECP5 and ECP5-5G Family Data Sheet, section on external switching
       characteristics. Not found in the documents searched
   * - Margin
     - 1.1 − *t*\ :sub:`SU`
     - 1.1 − *t*\ :sub:`HO`
     -

The margin is positive only if the device needs less than 1.1 ns of setup and of
hold on this input. The technical note's 0.32 ns for an edge-clocked GDDRX2 input
does not apply, because the primary clock's insertion delay is part of the X1 figure.
The budget stays open until the figure is read (known issues of the specification).

BMC SPI port
------------

SCK, ``bmc_csn`` and MOSI are sampled by ``clk_core`` (review finding R6). The MISO
budget runs from the SCK rising edge at the BMC on which it samples one bit to the
next rising edge, on which it samples the next.

.. list-table:: MISO after the sampling edge
   :header-rows: 1
   :widths: 46 10 10 34

   * - Item
     - Latest, ns
     - Earliest, ns
     - Source
   * - Board flight of SCK
     - 1
     - 0
     - Assumed (board)
   * - Input buffer and routing to the first flop
     - 3
     - 1
     - Assumed, not found
   * - Phase of SCK against ``clk_core``, and one cycle of metastability
     - 20
     - 0
     - Design
   * - Second flop and edge detect
     - 10
     - 10
     - Design
   * - MISO register load
     - 10
     - 10
     - Design
   * - Clock to output through the LVCMOS33 driver
     - 8
     - 1
     - Assumed, not found
   * - Board flight of MISO
     - 1
     - 0
     - Assumed (board)
   * - MISO change after the sampling edge
     - 53
     - 22
     -

With the next sampling edge 160 ns later and a BMC setup time of 10 ns (assumed), the
setup margin is 160 − 53 − 10 = 97 ns. With a BMC hold time of 5 ns (assumed), the
hold margin is 22 − 5 = 17 ns. At 12.5 MHz the setup margin would be 17 ns.

MOSI is captured at the same ``clk_core`` edge as the first flop that sees SCK
high, between 1 ns and 23 ns after the SCK rising edge at the card. The BMC holds
MOSI from 10 ns before to 30 ns after that edge (requirements on the BMC above), so
the setup margin is 11 ns and the hold margin 7 ns.

MDIO
----

MDC is ``clk_core`` divided by 40, 200 ns high and 200 ns low, except the last high
phase of each frame, which ends after 190 ns. The card launches MDIO
at the same ``clk_core`` edge as the falling MDC edge, and takes read data at the edge
on which MDC rises, before the rising edge reaches the pin.

.. list-table:: MDIO, write and read
   :header-rows: 1
   :widths: 52 12 36

   * - Item
     - ns
     - Source
   * - MDC period and high and low time, minimum
     - 400, 160
     - IEEE 802.3, clause 22
   * - MDC period and high and low time of the card (last high phase of a frame 190)
     - 400, 200
     - Design
   * - Write: MDIO set up before MDC rises, 200 less 5 of skew between the two
       outputs and board (assumed), against 10 required
     - 185
     - IEEE 802.3, clause 22
   * - Write: MDIO held after MDC rises, 200 less 5, against 10 required
     - 185
     - IEEE 802.3, clause 22
   * - Read: PHY output delay after MDC rises at the PHY
     - 0 to 300
     - IEEE 802.3, clause 22
   * - Read: MDC output and board delay
     - 2 to 10
     - Assumed
   * - Read: MDIO board flight and input path to the first flop
     - 1 to 6
     - Assumed
   * - Read setup margin, 400 − 10 − 300 − 6
     - 84
     -
   * - Read hold margin, 2 + 0 + 1
     - 3
     -

The MDC period equals the clause 22 minimum exactly, so it has no margin, and a
``clk_ref`` that runs fast by any amount makes it shorter than 400 ns. The read hold
margin of 3 ns rests on the card's own output delay of MDC, which is assumed.
Dividing ``clk_core`` by 42 and taking read data one ``clk_core`` cycle before the
rising edge would give 20 ns of period margin and 13 ns of hold. Both are listed in
the specification's known issues.

Configuration flash
-------------------

The flash clock leaves through USRMCLK on the configuration clock pin (ECP5 and
ECP5-5G sysCONFIG Usage Guide, section on user access to the SPI flash) at
12.5 MHz, 40 ns high and 40 ns low. MOSI changes at the ``clk_core`` edge on which
the clock register falls, and MISO is taken at the edge 60 ns after that one.

.. list-table:: Flash, mode 0
   :header-rows: 1
   :widths: 52 12 36

   * - Item
     - ns
     - Source
   * - Clock register to MCLK at the flash, through USRMCLK
     - 4 to 15
     - Assumed, not found
   * - MOSI register to the flash
     - 2 to 10
     - Assumed, not found
   * - Flash setup and hold of MOSI
     - 5, 5
     - Assumed (flash part)
   * - Flash output valid after MCLK falls, and output hold
     - 8, 0
     - Assumed (flash part)
   * - MISO board flight and input path to the first flop
     - 1 to 4
     - Assumed
   * - MOSI setup margin, 40 + 4 − 10 − 5
     - 29
     -
   * - MOSI hold margin, 40 + 2 − 15 − 5
     - 22
     -
   * - MISO setup margin, 60 − 15 − 8 − 4
     - 33
     -
   * - MISO hold margin, 80 + 4 + 0 + 1 − 60
     - 25
     -

The flash part is assumed to read at 12.5 MHz with its READ command (0x03).

Registers
=========

Registers are 32 bits wide at word addresses. Every readable register is read
through a copy that only its own address loads, while every other copy is held at 0,
and every counter through a tap of its block that holds 0 unless the block is
selected, so the read multiplexer is an OR of the copies and taps. A register read
takes a fixed three cycles, and a counter read waits for its value (section
`Counters`_).
RO registers ignore writes. Bits outside a register's fields read 0, and writes to
them are ignored. W1C bits
are cleared by writing 1 and set by their event, and an event in the same cycle as
the clear leaves the bit set.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x52514601
     - Identification, ``RQF`` and register map version 1
   * - 0x0001
     - ``STATUS``
     - RO
     - 0
     - [1:0] link *N* up, [3:2] link *N* lost, [7:4] port *p* up, [8] flash busy,
       [9] MDIO busy
   * - 0x0002
     - ``ALERT``
     - W1C
     - 0
     - [1:0] link *N* lost, [3:2] link *N* new epoch, [7:4] port *p* went down
       other than by a disable,
       [8] flash command done, [9] flash command refused, [10] flash jump check
       failed, [11] MDIO done, [12] a task ended with ERROR (set when its lane
       ends it on malformed input, also if a port down aborts it before the
       release)
   * - 0x0003
     - ``ALERT_MASK``
     - RW
     - 0
     - Bit set enables the ``ALERT`` bit of the same position to assert
       ``bmc_alert_n``
   * - 0x0004
     - ``CARD_IP``
     - RW
     - 0x0A000002
     - Card IPv4 address, first octet in [31:24]
   * - 0x0005
     - ``PORT_ENABLE``
     - RW
     - 0xF
     - [3:0] port *p* enabled. A disabled port is down
   * - 0x0006
     - ``RESET``
     - RW
     - 0
     - [7:0] hold the reset of a domain, [15:8] pulse it (section
       `Domain resets`_)
   * - 0x0008 + 2\ *p*
     - ``MAC_LO``\ *p*
     - RW
     - *p*
     - Station MAC of port *p*, octets 2 to 5, octet 5 in [7:0]
   * - 0x0009 + 2\ *p*
     - ``MAC_HI``\ *p*
     - RW
     - 0x0200
     - Station MAC of port *p*, octets 0 and 1, octet 0 in [15:8]
   * - 0x0010 + *p*
     - ``PORT_STATUS``\ *p*
     - RO
     - 0
     - [0] in-band link up, [2:1] speed, [3] full duplex, [4] RXC in range,
       [5] port up
   * - 0x0018 + *N*
     - ``LINK_STATUS``\ *N*
     - RO
     - 0
     - [0] UP, [1] lost, [15:8] epoch, [31:16] ``ack``
   * - 0x0020 + *l*
     - ``LANE_STATUS``\ *l*
     - RO
     - 0
     - [0] owned, [1] owner link, [2] task ended, [4:3] egress port,
       [31:16] owner tag. A lane is owned from its accepted OPEN until its
       release, and bit 2 is set once its task has ended or been aborted. Owner
       link, port and tag are those of the lane's last task, kept after the
       release
   * - 0x0030
     - ``MDIO_CMD``
     - RW
     - 0
     - [31] start (reads 1 while busy), [26] 1 read, 0 write, [25:21] PHY
       address, [20:16] register, [15:0] write data
   * - 0x0031
     - ``MDIO_DATA``
     - RO
     - 0
     - [16] read data valid, cleared when a read starts and set when it ends,
       [15:0] read data of the last read
   * - 0x0040
     - ``FLASH_CMD``
     - RW
     - 0
     - [3:0] command (flash update), reads the last accepted command
   * - 0x0041
     - ``FLASH_ADDR``
     - RW
     - 0
     - [23:0] flash byte address
   * - 0x0042
     - ``FLASH_LENGTH``
     - RW
     - 0
     - [24:0] byte count of a region CRC
   * - 0x0043
     - ``FLASH_STATUS``
     - RO
     - 0
     - [0] busy, [1] last command refused, [2] jump check done, [3] jump check
       passed, [4] flash timeout
   * - 0x0044
     - ``FLASH_CRC``
     - RO
     - 0
     - CRC-32 of the last region CRC command
   * - 0x0045
     - ``FLASH_JUMP_CRC``
     - RW
     - 0
     - Expected CRC-32 of the last 256 bytes of the flash
   * - 0x0080 to 0x00BF
     - ``FLASH_PAGE``
     - RW
     - 0
     - 256-byte page buffer, byte 4\ *w* of the page in bits [7:0] of word *w*
   * - 0x0100 to 0x02FF
     - Counters
     - RO
     - 0
     - 64-bit counters, next section

A port loads its station MAC and the card IP when it is enabled, and when a TX
reset or its port reset ends while it is enabled. A write to them while the port
is enabled is stored and takes effect at the next enable, so every frame carries
one whole MAC and IP.

Domain resets
-------------

``RESET`` resets one clock domain, or several, while the rest of the card runs on.
Bit *k* of [7:0] holds domain *k* in reset for as long as it is set, and bit 8 + *k*
pulses domain *k* for 16 cycles of ``clk_core``. The hold bits take the value written,
so a write of 0 releases every held domain. A pulse bit written as 1 starts a pulse, or
restarts it while one runs, and a pulse bit written as 0 has no effect. Each domain's
reset is asserted asynchronously and released synchronously, and what each one does
alone is given in the specification (section on the reset of each clock domain).

.. list-table:: Domains of ``RESET``
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Domain
     - Contents
   * - 0
     - Core logic
     - ``clk_core`` behind management: task manager, distributor, table loader, lanes,
       the core sides of the link receivers and ports, the lane counters and the
       counter extension
   * - 1
     - ``clk_tx``
     - Read sides of the result FIFOs, the stager and the transmit side of every port
   * - 2 + *N*
     - Link *N*
     - The link's SCLK domain, through its ECLK stop and divider reset sequence
   * - 4 + *p*
     - Port *p*
     - The port's own share of ``clk_tx`` (its MAC, its RGMII transmit cells and the
       ``clk_tx`` sides of its PAUSE and ARP handshakes) and its ``RXC`` domain

The SPI port, ``RESET`` itself and the rest of the management block (the settings,
``ALERT``, MDIO and the flash controller) take a reset of their own, from power-on and
PLL lock only, so the BMC can always read ``RESET`` back and release it. That reset
clears ``RESET`` and so releases every domain. A core reset from ``RESET`` keeps
``CARD_IP``, ``PORT_ENABLE``, the station MACs and ``ALERT_MASK``, and lets a running
MDIO transaction or flash command finish.

The cycle in which a write takes effect is called *W* below (section `Transactions`_).
The domain is in reset from the cycle given in the table to the last cycle before the
release, and the release is the first cycle in which its logic runs again. The core
and link figures are checked by the ``tb_resets`` unit testbench, the ``clk_tx`` and
port figures follow from the synchronizers in the RTL.

.. list-table:: Reset timing after a write to ``RESET``
   :header-rows: 1
   :widths: 14 26 60

   * - Domain
     - Asserted
     - Released
   * - Core logic
     - *W* + 2
     - *W* + 7 after a write of 0. A pulse holds the core logic from *W* + 2 to
       *W* + 22, and *W* + 23 is its release
   * - ``clk_tx``
     - *W* + 2, asynchronously
     - The fifth edge of ``clk_tx`` after *W* + 2 of the releasing write, within one
       ``clk_tx`` cycle
   * - Link *N*
     - Two to three ``clk_ref`` cycles after *W* + 2
     - The request passes two ``clk_ref`` flops, the sequence then takes 16
       ``clk_ref`` cycles (0.64 µs), and the link domain leaves reset through six
       SCLK flops. The link then trains and reports UP in a new epoch
   * - Port *p*
     - *W* + 2, asynchronously
     - The port's ``clk_tx`` share on the third ``clk_tx`` edge after *W* + 2 of the
       releasing write, its ``RXC`` domain three ``RXC`` edges later

While a domain is in reset, ``RESET`` reads the hold bits as written and each pulse
bit as 1 until its pulse ends. The other registers read as follows.

.. list-table:: Registers while a domain is in reset
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Registers
   * - Core logic
     - ``STATUS`` bits 0 to 7, ``LINK_STATUS``, ``PORT_STATUS`` and
       ``LANE_STATUS`` read 0, except ``PORT_STATUS`` bit 4, which reads 1. Every
       counter reads 0. ``ALERT`` bits 0 to 7 are not set by the reset, and count
       edges from the second cycle after it
   * - ``clk_tx``
     - Every port reads down in ``STATUS`` and ``PORT_STATUS``, which sets ``ALERT``
       bit 4 + *p* of every port *p* that was up. The port counters are cleared
   * - Link *N*
     - ``LINK_STATUS``\ *N* reads not UP and lost, and so does ``STATUS``, from the
       start of the reset until the link is up again, which sets ``ALERT`` bit *N*. The
       epoch moves on when the link is up, which sets ``ALERT`` bit 2 + *N*
   * - Port *p*
     - The port reads down, with in-band link down, in ``STATUS`` and
       ``PORT_STATUS``\ *p*. If it was up, that sets ``ALERT`` bit 4 + *p* and counts
       one transition to down. The port's other counters keep their values

No port accepts a transfer while the logic behind it is in reset. The ports of each
domain behave as follows during the reset and in its first cycle after the release.

.. list-table:: Ports during a domain reset and in the first cycle after it
   :header-rows: 1
   :widths: 14 26 30 30

   * - Domain
     - Port
     - During the reset
     - First cycle after the release
   * - Core logic
     - BMC SPI, MDIO, flash, ``bmc_alert_n``
     - Not reset, they work on
     - As before the reset
   * - Core logic
     - Link frames into the task manager
     - No beat is offered. Both sides of the frame buffer are cleared, and the
       controller replays what was not acknowledged
     - The task manager can take a beat, but the frame buffer's core side leaves
       reset through its own synchronizer three cycles later
   * - Core logic
     - Return queue, lane input, descriptor and result FIFO write ports
     - Refused. The return queues and the result FIFOs are cleared on both sides
     - Accepted, except that a return queue takes its first word once its own
       synchronizer has released it, and a result FIFO once its flush handshake has
       closed
   * - Core logic
     - RGMII transmit
     - Not reset. The staged frames are sent, and a datagram being staged is dropped
     - As before the reset
   * - ``clk_tx``
     - RGMII transmit
     - ``TX_CTL`` low and ``TXD`` 0. A frame being sent is cut short, and the
       staged frames are dropped. ``TXC`` runs on
     - ``TX_CTL`` low. A frame starts only once a datagram has been staged
   * - ``clk_tx``
     - Result FIFO read ports
     - No descriptor or word is popped. Both sides are cleared
     - A descriptor is taken only for a port that is up, so nothing is popped until
       a port's in-band status is good again
   * - Link *N*
     - Link pairs
     - The captured words are discarded and SCLK is stopped while the reset is held
     - The capture register takes the word at the pins, and training starts from it
   * - Link *N*
     - Return pair
     - Held at 0, so the controller sends training
     - No valid message until the receiver has trained
   * - Link *N*
     - Frame buffer
     - The SCLK side refuses every write and drops its frame in progress. The core
       side finishes the frame it is reading and is then cleared through a
       four-phase handshake, after which the SCLK side is cleared too
     - A write is refused until the handshake has closed, a few cycles of each clock
       after the release. The link trains first in any case
   * - Link *N*
     - Return queue
     - Both sides are cleared, and the task manager's returns are refused
     - Accepted once the queue's own synchronizer has released it
   * - Port *p*
     - RGMII receive
     - Ignored. The in-band status reads link down
     - The receive register takes ``RX_CTL`` and ``RXD``, and a frame whose preamble
       starts in this cycle is received and counted. The port stays down until the
       first in-band status after it, so an ARP request in that frame gets no reply
   * - Port *p*
     - RGMII transmit
     - ``TX_CTL`` low, a frame being sent is cut short, and the staged frames are
       dropped
     - ``TX_CTL`` low. The port counts as down until its in-band status is good again
   * - Port *p*
     - Stager to the port's MAC
     - Refused, because the MAC sees its port down
     - Refused until the port is up
   * - Port *p*
     - PAUSE and ARP handshakes
     - Both sides cleared. A pause ends and a pending ARP reply is dropped
     - Idle. A request received before the port is up again is dropped

Counters
--------

Every counter reads as 64 bits. Its low word is at an even address and its high
word at the next odd address, and unused addresses of the counter blocks read 0,
high words too.

Every counter is kept beside its block in 16 bits, or 8 bits for the task counts,
and wraps there. The management block extends each of them to 64 bits in one block
RAM. A scan visits the 112 slots of the links, lanes and ports in turn, one every
second cycle, and adds each counter's advance since its last visit, so a counter is
extended exactly while it advances by less than its own wrap (2\ :sup:`16` or
2\ :sup:`8`) between two visits. A pass takes 224 cycles, and a read delays it by at
most three more.

The fastest counter is the link payload byte count. A frame adds its length when it
is accepted, up to 512 bytes at once, and a link brings at most 4 payload bytes per
SCLK cycle. A Gray code can only carry a count that steps by one, so this count
crosses to ``clk_core`` in a held handshake instead, whose copy is between about 20
and 120 ns old when it is read. The values seen by two consecutive visits were
therefore taken at most 2.37 µs apart (227 cycles of ``clk_core`` and 10 cycles of
difference in age), which is 312 SCLK cycles at the 131.25 MHz that the clock
monitor still accepts. The count advances by at most 4 × 312 + 512 = 1,760 between
two visits, so the margin against 2\ :sup:`16` is 37. The lane counts advance by
at most 4 rows or 4 bytes per cycle and a datagram's 1,456 bytes at once, 2,364
between visits. A task count advances by at most one per cycle, 227 between visits,
below 2\ :sup:`8`.

No count of the register map wraps within ten years of the card running at its full
rate. The table gives for each counter the largest event rate, the width that holds
ten years (3.156 × 10\ :sup:`8` s) of events at that rate, and the time in which the
64-bit count wraps at that rate. The rates follow from the specification's rates:
a link word every SCLK cycle (125 MHz) and 4 bytes in it, a shortest link frame of
three words (24 ns), a gigabit port at 125 bytes per µs with its shortest frame of
84 byte times received and 88 sent, one event of a kind every four ``RXC`` cycles
at most, a lane word of up to four rows and four bytes every core cycle, and an
OPEN frame of 920 ns on each of the two links. Where a counter's events have no
shorter bound, the rate is one event per cycle of the clock that counts them, or
one per two cycles for the transitions to down, each of which needs an up before it. The
narrowest width that holds ten years is 49 bits, so a 48-bit count would wrap
within six years at the frame rate of a port.

.. list-table:: Counters
   :header-rows: 1
   :widths: 16 7 7 12 7 9 42

   * - Low-word address
     - Domain
     - Width in unit
     - Full rate (per s)
     - Bits for ten years
     - Years to wrap
     - Counter
   * - 0x0100 + 0x10 *N*
     - SCLK
     - 16
     - 4.2 × 10\ :sup:`7`
     - 54
     - 14,000
     - Link *N* frames accepted
   * - 0x0102 + 0x10 *N*
     - SCLK
     - 16
     - 5.0 × 10\ :sup:`8`
     - 58
     - 1,169
     - Link *N* payload bytes of the frames counted at 0x0100, from their length
       fields, so header, padding and CRC are excluded
   * - 0x0104 + 0x10 *N*
     - SCLK
     - 16
     - 1.25 × 10\ :sup:`8`
     - 56
     - 4,676
     - Link *N* frames with a bad CRC, a length above 512 or a start of frame
       inside the frame
   * - 0x0106 + 0x10 *N*
     - SCLK
     - 16
     - 1.25 × 10\ :sup:`8`
     - 56
     - 4,676
     - Link *N* frames dropped with NAK set
   * - 0x0108 + 0x10 *N*
     - SCLK
     - 16
     - 1.25 × 10\ :sup:`8`
     - 56
     - 4,676
     - Link *N* retrains, each of which starts an epoch
   * - 0x010A + 0x10 *N*
     - core
     - 16
     - 4.2 × 10\ :sup:`7`
     - 54
     - 14,000
     - Link *N* DATA frames discarded by the distributor because their lane was
       not open, was owned by another link, tag or epoch, or had ended. An empty
       DATA frame for a lane that accepts data is not counted
   * - 0x0140 + 0x10 *p*
     - core
     - 16
     - 1.4 × 10\ :sup:`6`
     - 49
     - 411,000
     - Port *p* datagram frames sent. ARP replies are counted at 0x0148 only
   * - 0x0142 + 0x10 *p*
     - core
     - 16
     - 1.25 × 10\ :sup:`8`
     - 56
     - 4,676
     - Port *p* bytes of the datagram frames sent, every byte from the
       destination MAC to the FCS
   * - 0x0144 + 0x10 *p*
     - core
     - 16
     - 1.5 × 10\ :sup:`6`
     - 49
     - 393,000
     - Port *p* frames received with a good FCS
   * - 0x0146 + 0x10 *p*
     - core
     - 16
     - 1.5 × 10\ :sup:`6`
     - 49
     - 393,000
     - Port *p* PAUSE frames received
   * - 0x0148 + 0x10 *p*
     - core
     - 16
     - 1.4 × 10\ :sup:`6`
     - 49
     - 411,000
     - Port *p* ARP replies sent
   * - 0x014A + 0x10 *p*
     - core
     - 16
     - 5.0 × 10\ :sup:`7`
     - 54
     - 11,690
     - Port *p* transitions from up to down, the events that set ``ALERT`` bit
       4 + *p*, whether the in-band status, a stopped ``RXC`` or an ``RXC`` out
       of range took the port down. Disabling the port in ``PORT_ENABLE`` is not
       counted
   * - 0x014C + 0x10 *p*
     - core
     - 16
     - 3.1 × 10\ :sup:`7`
     - 54
     - 18,700
     - Port *p* frames received with a bad FCS, with ``RX_ER`` or shorter than
       64 bytes
   * - 0x014E + 0x10 *p*
     - core
     - 16
     - 1.5 × 10\ :sup:`6`
     - 49
     - 393,000
     - Port *p* ARP requests dropped because a reply was still pending
   * - 0x0200 + 0x10 *l*
     - core
     - 8
     - 2.2 × 10\ :sup:`6`
     - 50
     - 268,000
     - Lane *l* tasks opened
   * - 0x0202 + 0x10 *l*
     - core
     - 16
     - 4.0 × 10\ :sup:`8`
     - 57
     - 1,461
     - Lane *l* rows seen, empty rows included, rows at or after an error
       excluded. A row counts when it is evaluated, also when an abort later
       discards or flushes its datagram
   * - 0x0204 + 0x10 *l*
     - core
     - 16
     - 4.0 × 10\ :sup:`8`
     - 57
     - 1,461
     - Lane *l* rows matched, counted when evaluated like 0x0202
   * - 0x0206 + 0x10 *l*
     - core
     - 16
     - 4.0 × 10\ :sup:`8`
     - 57
     - 1,461
     - Lane *l* row data bytes, counted when their datagram closes, also when an
       abort later discards or flushes it
   * - 0x0208 + 0x10 *l*
     - core
     - 16
     - 2.5 × 10\ :sup:`6`
     - 50
     - 238,000
     - Lane *l* datagrams closed, abort datagrams included
   * - 0x020A + 0x10 *l*
     - core
     - 16
     - 2.2 × 10\ :sup:`6`
     - 50
     - 268,000
     - Lane *l* tasks ended with ERROR or ABORTED. Each task counts once,
       also one that a port down or a TX reset aborts after its final datagram
       was closed, and one that ended with ERROR before such an abort
   * - 0x020C + 0x10 *l*
     - core
     - 8
     - 2.2 × 10\ :sup:`6`
     - 50
     - 268,000
     - Lane *l* tasks aborted, counted when the lane is released with state
       ABORTED

The link counters kept in SCLK are cleared only by configuration, like the epoch,
so they count across link and core resets. A link counter that advances by
2\ :sup:`16` or more while ``clk_core`` is held in reset loses those wraps. The
lane counters and the link discard counts, which are kept in ``clk_core``, restart
from 0 at a core reset, and a counter read waits for the first scan pass after the
release (192 cycles). The port counters are kept in ``clk_core`` and cleared by the
TX reset, which also resets the receive side of every port. Their stored words restart
with them: until a whole scan pass has ended after the TX reset, a visit takes a
port counter's sample as its whole value. A core reset alone leaves the port
counters counting, and one that advances by 2\ :sup:`16` or more while ``clk_core``
is held in reset loses those wraps (524 µs for the bytes sent at the full rate).

A low word counts as read once the BMC has sampled the first bit of its data. Its
bits [31:0] are then sent, and bits [63:32] of the same counter, taken at the same
instant, are copied into a shadow register. A high word that is the first word of a
transaction returns the shadow. Later in a burst, a high word returns the high half
of the low word just before it. The BMC reads the low word first and the high word
next, so a carry between the two words is never seen torn. The value is taken three
to five cycles after the read reaches the register block, from a copy in
``clk_core`` that follows the counter's own domain (Gray-coded for the link
counters, a held handshake for the link payload bytes). A port counter is kept in
``clk_core`` itself. Each of its events crosses as a toggle and is counted at most 8
cycles of ``clk_core`` after the toggle changes.

Each link, lane and port has one tap beside it, which the management block selects
by block and counter, so 16 wires per block reach the management block. The tap
registers the select where it arrives and the counter it drives out, and the
management block registers every tap where it enters, so no path runs between a
block and the management block within one cycle and register stages can be added
along the route. A tap is loaded three cycles after its visit is issued and its
value is added two cycles later.

Flash update
============

The configuration flash holds the update image at address 0 and the golden image
at 0x800000. The last 256 bytes of the flash hold the jump command to the golden
image (ECP5 and ECP5-5G sysCONFIG Usage Guide, section on dual boot). The flash is
assumed to be a 128 Mbit SPI NOR part with 64 KiB sectors, 256-byte pages and
3-byte addresses. The card clocks it at 12.5 MHz (``clk_core`` divided by 8)
through USRMCLK in SPI mode 0.

If the update image fails its configuration CRC, the device loads the golden image
through the jump command. The fallback itself cannot be observed in simulation, and
it has not been observed on hardware.

The region from 0x800000 to the end of the flash is protected. It covers the golden
image and the last sector, which holds the jump command. The update controller
refuses to erase or program any byte in it.

.. list-table:: Flash commands
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Command
     - Action
   * - 1
     - Erase sector
     - Erase the 64 KiB sector at ``FLASH_ADDR``, which must be sector aligned
   * - 2
     - Program page
     - Program ``FLASH_PAGE`` into the page at ``FLASH_ADDR``, which must be page
       aligned
   * - 3
     - Read page
     - Read the page at ``FLASH_ADDR``, which must be page aligned, into
       ``FLASH_PAGE``
   * - 4
     - Region CRC
     - CRC-32 (IEEE 802.3) of ``FLASH_LENGTH`` bytes from ``FLASH_ADDR`` into
       ``FLASH_CRC``, followed by a jump check
   * - 5
     - Jump check
     - CRC-32 of the last 256 bytes compared with ``FLASH_JUMP_CRC``

A command is refused, and ``FLASH_STATUS`` bit 1 and ``ALERT`` bit 9 are set, when
the controller is busy, the code is unknown, the address is not aligned, or an
erase or program touches the protected region. A refused command does not touch
the flash. An accepted command clears ``FLASH_STATUS`` bits 1 to 4. Region CRC and
jump check take any address, and a region that runs past the end of the flash
wraps to address 0, as the part's READ command does. While the controller is busy,
writes to ``FLASH_ADDR``, ``FLASH_LENGTH``, ``FLASH_JUMP_CRC`` and ``FLASH_PAGE``
are ignored. The page buffer is a block RAM and keeps its contents over a core
reset.

The controller uses the part's commands WREN (0x06), SE (0xD8), PP (0x02), READ
(0x03) and RDSR (0x05), and holds ``flash_csn`` high for at least 160 ns between
two commands. After each erase and program it polls the flash status until the
write is finished. If that takes longer than 3 s (assumed part figure), the
command ends with ``FLASH_STATUS`` bit 4 and ``ALERT`` bit 8 set, and the next
command is accepted.

An update is a sequence of erases and programs of the update region, followed by a
region CRC over the written image, which the BMC compares with its own. Every
region CRC ends with a jump check, so every update reads back the jump command and
its golden address. A failed jump check sets ``ALERT`` bit 10.

Where requests meet
===================

.. list-table:: Requests on one address or resource
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A counter's low word is read in the cycle in which the counter increments
     - The snapshot holds the value before the increment. The increment is kept
       and appears in the next read
   * - A link counter increments while its snapshot is in flight
     - The snapshot is taken in the counter's own domain at one instant. Later
       increments appear in the next read
   * - A port event happens while its toggle crosses
     - It is counted once, at most 8 cycles of ``clk_core`` later. A read before
       that returns the value without it
   * - A TX reset happens while a port counter is read
     - The read returns the value before the reset if its tap was loaded before the
       reset, and the count from 0 otherwise. A reset that asserts within the setup
       time of that clock edge can give a wrong value for this read alone
   * - Two low words are read before a high word
     - The high word is that of the counter read last
   * - A station MAC, the card IP or a port enable is written while the port sends
     - The frame in progress completes unchanged. A new MAC or IP takes effect at
       the next enable. Clearing the enable takes the port down, which aborts the
       tasks bound to it with code 18, and the port starts no frame until it is
       enabled again
   * - A port goes down while it holds staged datagrams
     - The frame on the wire completes and the staged datagrams are dropped. Their
       tasks are aborted with code 18
   * - A port goes down around the end of a task's last frame
     - A link-down in the in-band status up to 248 ns after the frame's end
       aborts the task with code 18, even where the frame has arrived. From 403 ns
       after it the task is DONE or ERROR, and in between the outcome is free. An
       ``RXC`` stop of 2 µs or more that starts up to 309 ns after the frame's end
       aborts the task with code 18, and one from 355 ns leaves it DONE or ERROR
   * - An ``ALERT`` bit is cleared in the cycle its event recurs
     - The bit stays set
   * - ``MDIO_CMD`` is written while a transaction runs
     - The write is ignored and the running transaction completes
   * - A flash command is written during an update command
     - The new command is refused and flagged, and the running command continues
   * - A lane is opened while the last datagram of its previous task waits
     - The OPEN is refused with cause 0 until the lane is released. The release is
       reported on the return pair before an OPEN of the same lane through the
       same link can be accepted
   * - An OPEN and the release of the same lane in one cycle
     - The OPEN still sees the lane owned and is refused with cause 0, because
       the owner table takes the release one cycle later
   * - Two links open the same free lane in one cycle
     - The OPEN of link 0 is accepted if its header has been at the head of its
       stream for a cycle. Otherwise the order is free. The other OPEN is refused
       with cause 0
   * - Two lanes are ready for release in one cycle
     - Releases are granted one at a time, the lowest lane first
   * - Two links end tasks in one cycle
     - Each lane's state is reported on its owner's link through that link's
       lane table, which a scanner visits one lane per cycle
   * - A lane state is written just before its link is reset or loses its clock
     - The state is reported once the link is up again, also when the reset
       emptied the return queue before the link's lane table took it
   * - A credit return and a distributor discard for one link in one cycle
     - Both are returned, each exactly once, in a free order. The reported counts
       are cumulative, so the order does not change them
   * - A link loss and a port-down abort reach one lane
     - The lane reports the cause that reached it first, and a link loss and a
       port-down in the same ``clk_core`` cycle count as a link loss first. A
       port-down that follows a link-loss abort flushes the datagrams that the lane
       still holds, with its abort datagram of code 16, and the task stays ABORTED
       with code 16. A task whose final datagram was closed before the link loss
       ignores that abort, and a later port-down ends it ABORTED with code 18
   * - An END, or a malformed byte, and an abort reach one lane in one cycle
     - The abort wins. A task whose final datagram is already closed is treated
       as ended
   * - An SPI transaction spans a release of the management reset (power-on or PLL
       lock)
     - The transaction is ignored. The next one after ``bmc_csn`` has been high is
       accepted. A core reset from ``RESET`` does not reach the SPI port
   * - ``RESET`` is written with a pulse bit while a pulse runs
     - The pulse bits are ORed, and the pulse restarts for 16 cycles
   * - A link is reset while the task manager reads one of its frames
     - The frame is delivered whole, and the link's other frames in the buffer are
       dropped
   * - A frame starts at the RGMII pins in the first ``RXC`` cycle after a port reset
     - It is received and counted. An ARP request in it gets no reply, because the
       port is down until the in-band status that follows the frame
   * - A frame arrives in the first cycle after a link or core reset ends
     - It is handled like any other frame. Frames of the older epoch are dropped
       without NAK. After a core reset no OPEN of a link is accepted until that
       link's epoch has moved on
   * - A second ARP request arrives while a reply is pending
     - The second request is dropped and counted, and the pending reply is sent
   * - A PAUSE frame arrives while a frame is being sent
     - The frame is completed. The pause runs from the PAUSE frame's reception
   * - A port goes down while a pause runs or an ARP reply is pending
     - The pause ends and the pending reply is dropped

