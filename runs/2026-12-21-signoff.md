# Sign-off flows on the first full card

The flows of `flow/signoff/` were run on the synthesized netlist of commit 082ad92 (the
CI rehearsal's `make synth`), except coverage, which ran earlier on the RTL of commit
4f38b6e's predecessor with the full case list of that time.

| Flow | Command | Time | Result |
|---|---|---|---|
| Crossings | `make signoff-crossings` | 9 s | pass: 261 crossings, each listed in `flow/signoff/crossings.csv` and of its kind |
| Netlist smoke | `make signoff-netlist` | 9 min | FAIL, see below |
| Four-state | `make signoff-xprop` | 11 min | pass: 965,863 pin changes replayed in Icarus over 152 us, 48 control probes free of X and Z after their reset |
| Coverage | `make signoff-coverage` | 21 min | 91.2 % of the RTL's lines (4,266 of 4,680) against 90 %, but the flow failed because 5 of its 31 cases failed at that time |

## Crossings

The first run of the check, on an earlier netlist, found two signals that reached
synchronizers straight from logic: `link_monitor`'s `clock_bad` and the MACs' `port_down`.
A glitch on either could be caught as a link loss or a port going down. Both became
registers (commit de8ae27). A second run found the crossings that later RTL added (the
result ring's byte lanes, the receive-counter handshakes, the epoch bump's toggle and the
links' power-on core reset) missing from the table; with them listed, every crossing passes:

    CROSSINGS PASS: 261 crossings, all listed and of their kind

Routed delays of the crossings need a routed card and were not measured.

## Netlist smoke test

The smoke case, which passes on the RTL, fails on the synthesized netlist simulated with the
installed Yosys cell models:

    FAIL smoke  64 s  ERROR 151.083 us: link1 lane 5: OPEN 0b01 acknowledged at 128.428 us,
         the lane still reports 0000 IDLE cause 0

The lane's OPEN reaches the task manager and is acknowledged, but the lane report on the
return pair never shows it. The path runs through two LUT-RAM tables, the task manager's
per-link lane views and `link_ret`'s lane table, so a difference between the RTL's and the
mapped LUT RAM's behaviour is the first suspect. The cause was not found in this session;
the failure is a known issue.

## Second pass, commit 3086249

The same flows on commit 3086249, with the synthesized netlist of that commit:

| Flow | Time | Result |
|---|---|---|
| Crossings | 1 min | pass: 275 crossings (the new counter handshakes added 14) |
| Netlist smoke | 19.5 min | pass: TB PASS at 268.2 us, as on the RTL |
| Four-state | 21 min | pass: 965,863 pin changes replayed over 152 us, 48 probes clean |
| Coverage | 20 min, four cases at a time | 93.1 % of the RTL's lines (4,422 of 4,752) against 90 %; the flow fails because `columnar` fails, as listed |

The netlist smoke failure above had a cause outside the design. The installed cell
library declares DP16KD only as an empty black box, so every block RAM of the netlist read
zero: link 1's frame buffer handed the task manager empty headers, and the lane never
opened. `flow/signoff/netlist_smoke.sh` now renames the block RAMs to a model of its own
for the settings `synth_ecp5` uses on the card and stops on any other setting (commit
2c322cb). With it the smoke case passed on the netlist of 3153a10 and of 3086249, and a
netlist with one planted CRC fault still fails.

The coverage flow had also failed `port_down` and `flush_units`, because it ran their frame
checks without the option that leaves the IPv4 identification to the port, which
`tb/top/run.sh` gives them (commit 3e88e34). Both pass under it now.

Routed crossing delays still need a routed card and were not measured.

## Commit 5cd97ed

| Flow | Time | Result |
|---|---|---|
| Crossings | 1 min | pass: 264 crossings; the counter taps leave the transmit counters' handshake registers under their own names, and the table row follows them |
| Netlist smoke | 17.7 min | pass, with the block RAM model now covering the slot tables' output register |
| Four-state | 15 min | pass: 965,864 pin changes replayed over 152 us, 48 probes clean |
| Coverage | not run | the 93.1 % above is from 3086249 |

The three ran on the synthesized netlist of 5cd97ed from a copy of the tree, while place
and route ran beside them. Routed crossing delays still need a routed card.
