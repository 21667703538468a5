#!/usr/bin/env bash
# builds and runs the link receiver and clock monitor testbenches in verilator, the receiver
# with a return table in front of its return queue
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/link}
seed=${SEED:-1}
flags=(--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY)

mkdir -p "$out/tb_link_rx" "$out/tb_link_monitor"

verilator "${flags[@]}" --Mdir "$out/tb_link_rx/obj" --top-module tb_link_rx -o tb \
    "$root"/rtl/common/*.sv "$root"/rtl/link/*.sv "$root/rtl/core/task_ret.sv" \
    "$root/tb/unit/link/tb_link_rx.sv" > "$out/tb_link_rx/build.log"
"$out/tb_link_rx/obj/tb" +verilator+seed+"$seed" | tee "$out/tb_link_rx/run.log"
grep -q '^PASS tb_link_rx' "$out/tb_link_rx/run.log"

verilator "${flags[@]}" --Mdir "$out/tb_link_monitor/obj" --top-module tb_link_monitor -o tb \
    "$root/rtl/common/sync_bit.sv" "$root/rtl/core/link_monitor.sv" \
    "$root/tb/unit/link/tb_link_monitor.sv" > "$out/tb_link_monitor/build.log"
"$out/tb_link_monitor/obj/tb" | tee "$out/tb_link_monitor/run.log"
grep -q '^PASS tb_link_monitor' "$out/tb_link_monitor/run.log"
