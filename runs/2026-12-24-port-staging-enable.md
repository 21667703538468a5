# Staged datagrams at a port-down, and the port enable

Simulation of the whole card showed two faults in the ports. A task could be reported
DONE and still lose its END datagram: the lane is released when that datagram is closed
into a port staging buffer, and `udp_mac` dropped every loaded buffer when it saw its port
down. A core reset did the same, because the MACs took their port-down state from a
`clk_core` register that resets to 1. Separately, `PORT_ENABLE` reached only the task
manager. A disabled port read up in `STATUS` and `PORT_STATUS` and went on sending, and the
MACs and receivers read the station MAC and the card IP straight from the management
registers, across the clock boundary and at any time.

## Change

| Commit | Change |
|---|---|
| 08abf28 | A port that is down keeps both staging buffers instead of dropping them |
| b272f4d | Each port synchronizes its enable into `clk_tx` and its RXC, loads `mac_tx`, `ip_tx`, `mac_rxc` and `ip_rxc` in the cycle after the enable rises, and counts as down until then. `port_down` in `clk_core` adds the enable. A new `port_lost` pulse, a fault of an enabled port that was up, feeds `ALERT` bits 7:4 |
| 95e62c9 | A held buffer is sent only if its datagram carries END or its lane's END datagram follows in the other buffer, and dropped otherwise. The MAC's fault register leaves the core reset |
| 4329703 | The four copies carry `(* keep *)`, so they keep their names in the netlist |

The plain hold of 08abf28 sent datagrams of tasks that the port-down had aborted once the
port was up again. In the top-level `port_down` case on b272f4d that put sequence 1 of
task 8000 behind sequence 0, which had gone out on the dead wire:

    150.642 us: port 1: frame of 1518 bytes sent while the link was down, not delivered
    ERROR 187.338 us: port 1 frame 7 (tag 8000 lane 0): payload differs from expect line 1 at byte 4 (1472 bytes, expected 1472)

95e62c9 keeps only the datagrams of released tasks. A lane is released after its END
datagram is closed into the port, and the task manager does not abort a lane whose
release is pending, so a task reported DONE keeps every datagram. `r15_abort` failed
on b272f4d for a testbench reason: its probe released a forced `port_enable` bit, which
keeps the forced 0 until the register is written again, and `STATUS` now shows the
enable:

    ERROR 341.280 us: bmc: STATUS reads 000000d3, links up, none lost and every port up expected

The probe forces the bit back to 1 before the release.

## Results

`udp_mac_tb` is the unit testbench in `tb/unit/eth`, with the new cases of these commits.
The RTL of ef5f0e9 was built with the new ports added as stubs, as they were unused in the
card.

| RTL | `udp_mac_tb` | `tb_mgmt` alert case |
|---|---|---|
| ef5f0e9 | 19 errors: 32 of 72 datagrams lost in the fault sweep, the END datagram lost at a link-down and at a core reset, the disabled port up and sending, ARP answered, new MAC and IP used at once | ALERT 0x1092, 0x1012 expected |
| b272f4d (every held buffer sent) | 1 error: a datagram of an unreleased task sent after the port came back | pass |
| 95e62c9 | pass | pass |

The top-level cases `port_down`, `down_counters`, `rxc_stop`, `open_down`, `port_reset`,
`tx_reset`, `reset_core`, `registers`, `r3_egress`, `loss_full_port`, `flush_units` and
`r15_abort`:

| RTL | Passed | Failed |
|---|---|---|
| b272f4d | 8 | `port_down`, `down_counters`, `flush_units`, `r15_abort` |
| 95e62c9 | 12 | none |
| 4329703 | 12 | none |

The smoke list passes 6 of 6 and all nine unit testbenches pass on 95e62c9 and on
4329703.

`make synth` on 4329703 reports no synthesis problems. Without the `keep`, the crossing
check could name most copy bits only by source line (`ports...udp_mac_top.sv:364`, 320
bits). With it, the check finds 330 crossings and fails against the committed table
with 17 problems:

    unlisted crossing: clk_core -> clk_tx  ports.g_port[0].enable_tx_sync.meta  (data, 1 bits, from ports.g_port[0].enable_rxc_sync.d)
    unlisted crossing: clk_core -> eth_rxc[0]  ports.g_port[0].mac_rxc  (data, 48 bits, from management.mac_hi, management.mac_lo)
    row 33 matches no crossing: clk_core -> eth_rxc[*] ports.g_port[*].receiver.ip_left ports.g_port[*].receiver.station_left

A scratch copy of the table with two-flop rows for `enable_tx_sync` and
`enable_rxc_sync` and quasi-static rows naming `mac_tx`, `ip_tx`, `mac_rxc` and `ip_rxc`
passes with all 330 crossings listed and of their kind. The committed table is unchanged.

## Not checked

The top-level cases of the two reports, written from the specification, are not in this
tree. A disagreement between the source IP and its checksum term is a clock-crossing
fault that a zero-delay simulation cannot show, so the crossing check is what covers it.
The full top-level list, coverage, the four-state run, the routed crossing delays and
place and route were not run.
