#!/bin/bash
# usage: flow/signoff/selftest.sh [netlist|xprop|coverage|crossings]...
# Each sign-off flow is run once on a bad input and must fail on it.
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

out=build/signoff/selftest
json=build/synth/qf_card_top.json
flows=("$@")
[ ${#flows[@]} -eq 0 ] && flows=(crossings coverage xprop netlist)
mkdir -p "$out"
failed=0

expect_failure() {
    local name=$1 pattern=$2 log=$3
    shift 3
    local start=$(date +%s)
    "$@" > "$log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    if [ $status -ne 0 ] && grep -q -- "$pattern" "$log"; then
        printf "PASS %-10s %5d s  rejected: %s\n" "$name" "$seconds" "$(grep -m1 -- "$pattern" "$log" | cut -c1-150)"
    else
        printf "FAIL %-10s %5d s  bad input not rejected (exit %d, see %s)\n" "$name" "$seconds" "$status" "$log"
        failed=1
    fi
}

for flow in "${flows[@]}"; do
    case $flow in
    crossings)
        # one synchronizer bypassed in a copy of the netlist
        python3 flow/signoff/bypass_sync.py "$json" link0_rx.epoch_sync "$out/bypass.json" || failed=1
        expect_failure crossings "unlisted crossing: link0_sclk -> clk_core" "$out/crossings.log" \
            python3 flow/signoff/crossings.py --netlist "$out/bypass.json" --table flow/signoff/crossings.csv

        # the port 0 MAC and IP loaded on the first stage of their enable synchronizer
        python3 flow/signoff/early_load.py "$json" "ports.g_port[0].enable_tx_sync" "$out/early.json" || failed=1
        expect_failure crossings "its load is taken from the first stage ports.g_port\[0\].enable_tx_sync.meta" \
            "$out/early.log" \
            python3 flow/signoff/crossings.py --netlist "$out/early.json" --table flow/signoff/crossings.csv
        ;;
    coverage)
        # a case list naming a scenario that does not exist
        grep -v '^#' tb/top/full.list | head -n 2 > "$out/missing.list"
        echo "gone tests/cases/tb_gone.json" >> "$out/missing.list"
        expect_failure coverage "no scenario tests/cases/tb_gone.json" "$out/coverage.log" \
            env COVERAGE_OUT="$out/coverage" bash flow/signoff/coverage.sh "$PWD/$out/missing.list"
        ;;
    xprop)
        # the reset value of the task manager's abort pulses removed in a copy of the RTL
        rm -rf "$out/rtl_x"
        cp -r rtl "$out/rtl_x"
        sed -i "/^            task_abort <= '0;$/d" "$out/rtl_x/core/task_mgr.sv"
        if cmp -s rtl/core/task_mgr.sv "$out/rtl_x/core/task_mgr.sv"; then
            echo "FAIL xprop      the planted fault no longer applies to rtl/core/task_mgr.sv"
            failed=1
        else
            expect_failure xprop "task_mgr task_abort.*after reset" "$out/xprop.log" \
                env XPROP_OUT="$out/xprop" XPROP_PINS="$PWD/build/signoff/xprop/record/cases/smoke/pins.txt" \
                bash flow/signoff/xprop.sh "$out/rtl_x"
        fi
        ;;
    netlist)
        # one LUT of the link CRC inverted in a copy of the netlist
        python3 - "$json" "$out/lut_flip.json" <<'PY' || failed=1
import json, sys
design = json.load(open(sys.argv[1]))
top = next(m for m in design["modules"].values() if int(m.get("attributes", {}).get("top", "0"), 2))
name = sorted(n for n, c in top["cells"].items() if c["type"] == "LUT4" and n.startswith("link0_rx.crc"))[0]
init = top["cells"][name]["parameters"]["INIT"]
top["cells"][name]["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in init)
json.dump(design, open(sys.argv[2], "w"))
print(f"inverted {name}")
PY
        expect_failure netlist "NETLIST FAIL" "$out/netlist.log" \
            env NETLIST_OUT="$out/netlist" bash flow/signoff/netlist_smoke.sh "$out/lut_flip.json"
        ;;
    *)
        echo "unknown flow $flow"
        failed=1
        ;;
    esac
done
exit $failed
