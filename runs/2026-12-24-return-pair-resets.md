# Return states and messages across link resets

Two faults of the return path were found in simulation of the whole card and
repaired in commits 116c01d and 329c3cf. Both runs below are of the `link_rx` unit
testbench (`tb/unit/link/run.sh`, seed 1), which since 116c01d has a `task_ret` in
front of the return queue.

A lane state could be lost for good in a link reset. `task_ret` loaded each state
into the return queue once and cleared the lane's dirty flag, and a link reset
clears the queue on both sides and the request register of `link_ret`. The
controller then kept seeing the lane as OPEN and never opened it again. `task_ret`
now marks every lane written since the core reset dirty again when `link_lost` falls.
Re-marking on a new epoch, which was tried first, still lost states written just
before a reset in training, because such a reset keeps the epoch.

    FAIL 2425460000: release sweep 0, written -12 clocks from the reset: tag c00b state 1 cause 0
    FAIL 4040268000: release sweep 1, written -11 clocks from the reset: tag c02c state 1 cause 0

A return message cut by a link reset or a stopped clock could pass the controller's
checks. The pair holds 0 or the last bit sent, and with a CRC-8 starting from 0 a
message cut after its sync word has nine zero bytes, CRC 0 and decodes as epoch 0
with every field 0. The CRC now starts from 0xFF, which rejects every cut in the
sync word or the epoch.

    FAIL 5407348000: message cut by a reset at bit 16 passes as epoch 0: 000000000000000000005ac3
    FAIL 6676988000: 34750 messages cut in their sync word or epoch pass

## Results

| Check | Before | Re-mark on new epoch | After |
|---|---|---|---|
| `release_sweep`, reset of an up link, 32 clocks | fails for states written 12 to 5 clocks before | passes | passes |
| `release_sweep`, reset in training, 32 clocks | fails for states written 11 to 4 clocks before | fails, 11 to 4 clocks | passes |
| `reset_cut`, a reset in each of 48 clocks | fails, cut at bit 16 passes as epoch 0 | as before | passes, no cut message passes |
| Decoded messages cut after each bit, held at 0 and at the last bit | 34,750 cuts in the sync word or epoch pass | as before | none there, 233 later cuts in 16,707 messages pass |

After both commits `bash tb/unit/run.sh` passes all nine unit testbenches, the
reference model passes its 371 tests, and the top-level `smoke` list and the cases
`link_loss`, `link_reset`, `link_pulse`, `loss_done`, `reopen_loss`,
`loss_full_port` and `drift_retrain` of the full list pass.

A message cut after its epoch still passes in about one cut in 340, which the CRC of
8 bits cannot avoid, and it is listed as a known issue. The figure was taken with the
reference model's `decode_return` over 20,000 random messages of an up link, each cut
after every bit from 24 to 95 and held at 0 and at its last bit (6,064 of 2,078,754
cuts that change the message pass). No top-level case of either fault exists in this tree, and the rest of
the full list was not run. The Murphi models were not run again, because neither of
them holds the return queue or the CRC.

## Next sync word

The late cuts are now closed by the controller rules. A return message is taken only
when the sync word of the next message starts at its bit 96. After a cut the pair
holds 0 or the last bit, and `link_ret` sends at least 96 bits of 0 after a link reset
before its first sync word, so the 16 bits after a cut message are constant and never
0x5AC3. The cost is 16 bit times (64 ns) on every report, which moves the credit round
trip from 5.5 to 5.6 µs and the acknowledgement time from about 2.8 to 2.9 µs. No RTL
changed.

    FAIL 1308000: message cut at bit 92 held at 0 is taken: 00000f0000000000000000005ac3
    cut messages taken: 13 of the reset sweep, 40760 of 18614 messages each cut after every bit

| Check | Own checks only | With the next sync word |
|---|---|---|
| Model, 40 messages cut after each bit from 16 to 95, held at 0 and at 1 | all 40 seeds fail, 10 cuts that change the message taken | passes |
| `link_rx` cut check, every message cut after each bit, held at 0 and at 1 | 40,760 cuts taken in 18,614 messages | none of 18,601 |
| `link_rx` `reset_cut`, resets of 1 and 50 clocks in each of 48 clocks | 13 windows taken, each a whole message or a cut whose held bits equal the message | none |

Most cuts taken without the rule hold bits equal to the rest of their message, and
the earlier count of those that change it was 233 in 16,707 messages. After the change
`make lint`, `bash tb/unit/run.sh`, the 413 model tests, the `smoke` list and the full
list cases `link_loss`, `link_reset`, `link_pulse`, `loss_done`, `reopen_loss`,
`loss_full_port`, `drift_retrain`, `crc_replay`, `reset_core`, `reset_early`,
`port_down`, `rxc_stop` and `port_reset` pass. Reports reach the controller up to
0.1 µs later: `link_loss` gave its abort datagrams 26.0 and 25.9 µs after the fault
before and 26.1 and 26.0 µs after, and `port_down` its ABORTED reports at 2.3 and
2.6 µs before and 2.3 and 2.7 µs after.

A stop of the link clock shorter than about 1.2 µs resets nothing, and the message in
progress resumes, stretched by the held bit for a controller that samples with its
own clock. The rule does not close this. A script over the reference model stretched
300,000 random messages of an up link at a random bit from 16 to 95 by 1 to 300 bits:
4,498 passed their own checks, and with the next sync word none was taken, one of them
having a sync word at bit 96 but failing its own checks. The script was not kept, and the
top-level controller cannot show a stretch, because it samples on the clock that
stops. It is listed as a known issue.

## Sync word

The top-level case `end_stop` still took a message in a link reset. The card had sent a
whole message and 15 bits of the next sync word when the link clock stopped, and the link
reset then set the pair to 0. Bit 15 of 0x5AC3 is 0, so the held 0 completed the sync
word at bit 96 and the whole message before it was taken.

    ERROR 689.804 us: link0: valid return message across the clock stop, 1 of its bits after the restart: epoch 5, UP, ack 10, lane 3 IDLE tag 0000
    ERROR 689.804 us: link0: valid return message 8.654 us after the link reset began, still in reset: epoch 5, UP, ack 10, lane 3 IDLE tag 0000

The sync word is now 0xA53C, the complement of 0x5AC3. It has the same autocorrelation,
and no prefix of it equals a suffix. It ends with a 0 and then a 1 as sent, while a cut
pair holds its last bit and then falls to 0, so no cut can complete it. The `link_rx`
testbench now also cuts the next sync word after each of its first 15 bits, held at 0 and
at its last bit.

    FAIL 1308000: message with its next sync word cut at bit 111 held at 0 is taken: 5ac30f0000000000000000005ac3

| Check | 0x5AC3 | 0xA53C |
|---|---|---|
| Model, the sync word cut after 1 to 15 bits, held at its last bit for 0 to 19 bits and then at 0 | completed after 15 bits with no held bit | never completed |
| Model, a message whose next sync word is cut that way, 10 seeds | taken at bit 96 in every seed | not taken |
| `link_rx`, next sync word cut after 1 to 15 bits | 18,601 of 18,601 messages taken | none of 18,601 |
| `end_stop` | fails at 689.804 µs, message taken in the reset | fails at 1,962 µs, see below |

`end_stop` now runs to its twelfth stop and fails there for another reason.

    ERROR 1962.000 us: links idle for 100.0 us with 3 datagrams outstanding
    ERROR 1982.000 us: link0: no clock stop after the END of 610c

The stop of task 610b comes 16.256 µs after its END, but the card released the lane about
14.9 µs after the END, and a temporary print of each final report showed 610b DONE at
1,708.796 µs, 0.26 µs before the stop at 1,709.056 µs. The controller had then sent the OPEN
of 610c, which the stop cut. After retraining the lane still showed 610b, so 610c was taken
as lost, as the controller rules ask, while the testbench still waited for its three
datagrams. The stops of every earlier task came before their final reports. The case
was not changed, and this failure is listed, not fixed.

After the change `make lint`, `bash tb/unit/run.sh`, the 423 model tests and the `smoke`
list pass. Of the full list, `end_loss`, `release_reset`, `ret_stop`, `ret_reset`,
`link_loss`, `link_reset`, `link_pulse`, `loss_done`, `reopen_loss`, `loss_full_port`,
`drift_retrain`, `crc_replay`, `reset_core` and `reset_early` pass and `end_stop` fails as
above. The stretched message stays on the known-issues list, and the Murphi models hold no sync word
and were not run again.
