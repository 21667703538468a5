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
