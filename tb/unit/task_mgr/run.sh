#!/usr/bin/env bash
# builds and runs the task manager and lane buffer testbench in verilator, then runs it once
# more with a link that ignores its credits, which the lane buffer's check must stop, and on
# planted faults in the lane status outputs, which the testbench must catch
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/task_mgr3}/tb_task_mgr
seed=${SEED:-1}
mkdir -p "$out"

build() {
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --Mdir "$1" --top-module tb_task_mgr -o tb \
        "$root/rtl/common/credit_send.sv" "$root/rtl/common/credit_fifo.sv" "$root/rtl/common/route_stages.sv" \
        "$2" "$root/rtl/core/task_ret.sv" "$root/rtl/core/lane_fifo.sv" \
        "$root/tb/unit/task_mgr/tb_task_mgr.sv" > "$1.log"
}

build "$out/obj" "$root/rtl/core/task_mgr.sv"

"$out/obj/tb" +verilator+seed+"$seed" | tee "$out/run.log"
grep -q '^PASS tb_task_mgr' "$out/run.log"

"$out/obj/tb" +verilator+seed+"$seed" +overrun > "$out/overrun.log" 2>&1 || true
if grep -q 'write into a full lane buffer' "$out/overrun.log" && ! grep -q '^PASS' "$out/overrun.log"; then
    echo "overrun: stopped by the lane buffer check"
else
    echo "FAIL overrun: the lane buffer check did not fire"
    tail -5 "$out/overrun.log"
    exit 1
fi

# planted faults: task_error never pulses, LANE_STATUS never reads owned, and the owned bit
# set a cycle before the tag of an open that link 1 announces late
faults=(
    "no_error#s/task_error\[l\] <= report_ended\[l\]/task_error[l] <= 1'b0 \& report_ended[l]/#task_error pulsed 0 times"
    "never_owned#s/lane_owned\[l\]      <= own_valid\[l\] \& own_open\[l\] \& (lane_owned\[l\] | task_open\[l\]);/lane_owned[l]      <= 1'b0;/#LANE_STATUS"
    "owned_early#s/own_open\[l\] \& (lane_owned\[l\] | task_open\[l\]);/own_open[l];/#LANE_STATUS 5 reads owned before"
)
for fault in "${faults[@]}"; do
    IFS='#' read -r name edit expect <<< "$fault"
    mkdir -p "$out/$name"
    sed "$edit" "$root/rtl/core/task_mgr.sv" > "$out/$name/task_mgr.sv"
    if cmp -s "$root/rtl/core/task_mgr.sv" "$out/$name/task_mgr.sv"; then
        echo "FAIL $name: the planted fault's line was not found"
        exit 1
    fi
    build "$out/$name/obj" "$out/$name/task_mgr.sv"
    "$out/$name/obj/tb" +verilator+seed+"$seed" > "$out/$name/run.log" 2>&1 || true
    if grep -q "$expect" "$out/$name/run.log" && ! grep -q '^PASS' "$out/$name/run.log"; then
        echo "$name: caught ($expect)"
    else
        echo "FAIL $name: the planted fault was not caught"
        exit 1
    fi
done
