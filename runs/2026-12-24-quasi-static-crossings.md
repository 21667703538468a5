# Quasi-static crossings

The crossing check had no structure rule for `quasi_static`, so the two rows of that
kind passed every path from management into the ports and from the lanes' task fields
into the result senders. Commit 20d4ef7 gives the kind a rule: each destination flop
must load under a clock enable or a holding data select, traced back through flops of
the destination domain to a listed synchronizer of that domain. Both netlists below
come from `make synth` in a clean worktree.

On the netlist of ef5f0e9 every one of the 38 quasi-static crossings failed, and every
other crossing stayed as it was. The card IP copies, the result senders' words and the
MACs' header shift register take their values on every cycle, and the receivers' address
registers load under the RXC state machine, which follows the received data:

    quasi_static expected: clk_core -> clk_tx  ports.card_ip_tx  (data, 32 bits, from management.card_ip): ports.card_ip_tx loads on every cycle, without a clock enable or a data select
    quasi_static expected: clk_core -> eth_rxc[0]  ports.g_port[0].receiver.ip_left  (data, 32 bits, from management.card_ip): ports.g_port[0].receiver.ip_left: its load does not come from a synchronizer of eth_rxc[0]
    quasi_static expected: clk_core -> eth_rxc[0]  ports.g_port[0].receiver.ip_left  (data, 32 bits, from management.card_ip): ports.g_port[0].receiver.ip_left: its load depends on the IDDRX1F ports.g_port[0].io.rx_ctl_ddr
    CROSSINGS FAIL (86 problems)

The 24 sender crossings are a held handshake: the task fields are held from before the
lane's first descriptor until its lane release, and the sender's words count only while
the Gray pointer shows a descriptor. Commit ea40d43 lists them as `handshake`, which
left the 14 crossings into the ports failing. The merge of the port enable repair
(afdc76d) loads the station MAC and card IP into `mac_tx` and `ip_tx` (clk_tx) and
`mac_rxc` and `ip_rxc` (RXC) in the cycle after `enable_tx_sync` or `enable_rxc_sync`
rises. The quasi-static rows now name only these registers, with two `two_flop` rows for
the enable synchronizers, and `make signoff-crossings` passes:

    CROSSINGS PASS: 327 crossings, all listed and of their kind

| Netlist | Crossings | Quasi-static | Failing |
|---|---|---|---|
| ef5f0e9, old rows | 320 | 38 | 38 |
| ef5f0e9, senders as handshakes | 320 | 14 | 14 |
| afdc76d, narrowed rows | 327 | 13 | 0 |

Synthesis renames the clk_tx copies of all four ports after their source line
(`ports...udp_mac_top.sv:360`), so that row also takes `ports...udp_mac_top.sv:*`, limited
to management sources. On a copy of the afdc76d netlist with the port 0 copies enabled
from the first stage of `enable_tx_sync` (`flow/signoff/selftest.sh crossings`) the check
fails with "its load is taken from the first stage ports.g_port[0].enable_tx_sync.meta".

The check does not see whether a source holds still around its load, and the
`handshake` rows are checked for data pins and sources only, so the hold of the task
fields rests on the RTL. Neither was run on a routed card.
