# MAC header in a shift register

The router2 heatmaps of a full-card run on the RTL of commit a9345b4 (HeAP placement
by wirelength, seed 3) put the worst congestion left at iteration 1,577, with 389
overused wires, in the tiles of MAC ports 0 and 1 near the top centre of the device.
The nets that kept fighting there were those of the header multiplexer in
`rtl/eth/udp_mac.sv` (`header_next`, `header_arp`, `header_load`, `position_arp`) and
of the checksum step (`check_step`, `check_sum`). Each of the eight bits of
`header_next` was an OR of 84 AND terms over `udp_header` and `arp_header`, selected by
the one-hot shift registers `position_udp` and `position_arp`. Every source bit of
both headers was wired into the same eight LUT trees, which crowded the routing around
each MAC. The heatmaps of that run are not committed.

## Change

Commits c3411b6 and 6a46248 build the header in a 336-bit register, `header_shift`,
whose low byte is `header_byte`. In the last preamble cycle it takes the whole 42-byte
header of the frame, the UDP datagram's on `header_udp` or the ARP reply's on
`header_arp`, and it shifts down one byte in every other cycle. The station MAC and the
card IP are taken straight from the `station_mac` and `card_ip` inputs at the load, in
the cycle in which `frame_card_sum` takes `card_sum` on `header_load`, so
`frame_station` and `frame_card_ip` are gone. The position registers and the
multiplexer are removed.

The two checksums are folded after the load, so their bytes are loaded as zero and
written in the cycle after each fold, at the place they have shifted to by then. With
`header_load` in cycle L, `check_step[k]` is high in cycle L+1+k, and in cycle L+1+n the
register holds header byte j in its byte j−n. A write made in cycle L+n is seen from
cycle L+1+n, so it goes into byte j−n.

| Field | Header bytes | Folded at | Written in (strobe) | Register bytes |
|---|---|---|---|---|
| IPv4 header checksum (`ip_folded`) | 24, 25 | `check_step[6]`, cycle L+7 | L+8 (`ip_insert`) | 16, 17 |
| UDP checksum (`udp_folded`) | 40, 41 | `check_step[11]`, cycle L+12 | L+13 (`udp_insert`) | 27, 28 |

Both write strobes are held low while `send_arp` is set. The payload `word` register,
`raddr_step`, the send state machine and the block of strobes that holds `header_load`,
`header_udp` and `header_arp` are unchanged. The first version, c3411b6, loaded on
`header_load` and selected the header by a copy of `send_arp`. Commit 6a46248 loads on
the two existing strobes instead.

## Out of context

`python3 flow/ooc.py --out build/ooc udp_mac_top`, speed grade 8, static placer, the
default seed of `flow/ooc.py`, with the stand-ins for the DDR cells. Before is a9345b4
(run in a copy of its tree), after is c3411b6 and 6a46248. The figures are the unit's
four ports together.

| `udp_mac_top` | a9345b4 | c3411b6 | 6a46248 |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 6,497 | 7,066 | 7,043 |
| Flip-flops (TRELLIS_FF) | 7,529 | 8,197 | 8,201 |
| Block RAMs (DP16KD) | 8 | 8 | 8 |
| Distributed RAM (TRELLIS_RAMW) | 72 | 72 | 72 |
| `clk_tx` Fmax (target 166 MHz) | 185.08 MHz | 187.51 MHz | 186.36 MHz |
| `clk_core` Fmax (target 135.01 MHz) | 283.69 MHz | 266.52 MHz | 283.69 MHz |
| `eth_rxc[0..3]` Fmax, lowest (target 166 MHz) | 228.57 MHz | 239.75 MHz | 239.64 MHz |
| Placer wirelength, last iteration | 35,270 | 33,933 | 34,770 |
| Arcs routed | 31,787 | 34,051 | 33,811 |
| Arcs ripped up and rerouted | 11,901 | 4,254 | 4,251 |
| Router time | 30.35 s | 12.92 s | 11.02 s |

On 6a46248 the shift register costs 168 more flip-flops and 137 more logic cells per
port. Its 336 bits replace the 84 position flip-flops, the 80 bits of `frame_station`
and `frame_card_ip` and the eight of `header_byte`, and the selection in front of every
register bit takes more LUTs in all than the eight OR trees did. For the card this is
about 550 logic cells, 0.7 % of the device. The router nonetheless ripped up 64 % fewer
arcs and finished in about a third of the time, which is the local effect that was
sought. The critical `clk_tx` path is the block RAM read into `ram_out` in all three
runs (5.40, 5.33 and 5.37 ns). Each column is one run on one seed, and no other seeds
were run.

## Checks

Every check ran on the RTL of commit 6a46248, with two jobs at most.

| Check | Result |
|---|---|
| `make lint` | passes |
| `tb/unit/eth/run.sh` (`udp_mac_tb`, `ecp5_prims_tb`) | passes |
| `tb/unit/run.sh` (all units) | 9 of 9 units pass |
| `tb/top/run.sh smoke` | 6 of 6 pass |
| `tb/top/run.sh full r3_egress port_down port_reset tx_reset selftest_fcs registers` | 6 of 6 pass |

`registers` is the only top-level case that sends ARP requests (`+p0_arp=3`,
`+p2_arp=2`). `selftest_fcs` passes by being rejected for its flipped byte, as it must.
The unit testbench was seen to fail on three wrong versions of the change, none of them
committed. On c3411b6 these were the IP checksum written one byte too high (204 errors)
and written one cycle early from `check_step[5]` (136 errors). The UDP checksum write
left on for ARP replies failed with 2 errors on both c3411b6 and 6a46248.

## Not checked

The card was not placed and routed with this change, so its effect on the congestion at
MAC ports 0 and 1, on the card's overused wires and on the clock crossing from the held
ARP data, now into `header_shift` instead of `header_byte`, is not known. The card was
not synthesized either. The unit table of the specification still gives the MAC figures
of commit 454a69b, and the MAC budget of 7,002 logic cells that `flow/floorplan.py`
sizes its regions by is below the 7,043 measured here.
