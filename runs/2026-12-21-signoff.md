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
