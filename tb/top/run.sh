#!/bin/bash
# usage: tb/top/run.sh LIST [CASE...]
# LIST is smoke or full (tb/top/LIST.list); naming cases runs only those.
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
export PYTHONPATH=$PWD/model

list=${1:-smoke}
shift || true
only=("$@")
out=${TB_OUT:-build/tb}
obj=$out/obj
coverage=()
sim_args=()
if [ -n "${TB_COVERAGE:-}" ]; then
    obj=$out/obj_coverage
    coverage=(--coverage-line)
    sim_args=(+finish_on_fail)
fi
jobs=${TB_JOBS:-2}
case_limit=${TB_CASE_TIMEOUT:-1200}
mkdir -p "$out/cases"

if [ ! -f "tb/top/$list.list" ]; then
    echo "no case list tb/top/$list.list"
    echo "0 passed, 1 failed"
    exit 1
fi

# build once
dut=${TB_DUT:-"$(ls sim/ecp5/*.v rtl/common/*.sv rtl/link/*.sv rtl/core/*.sv rtl/lane/*.sv rtl/eth/*.sv rtl/top/*.sv 2>/dev/null)"}
defines=${TB_DEFINES:-+define+TB_PROBES}
[ -n "${TB_DUT:-}" ] && defines=${TB_DEFINES:-}
start=$(date +%s)
if [ -z "${TB_NOBUILD:-}" ]; then
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
            "${coverage[@]}" -Itb/top $defines --top-module tb_top -Mdir "$obj" -o Vtb_top \
            tb/top/tb_pkg.sv tb/top/link_ctrl.sv tb/top/rgmii_phy.sv tb/top/bmc_spi.sv tb/top/mdio_phy.sv \
            $dut tb/top/tb_top.sv > "$out/build.log" 2>&1; then
        tail -n 30 "$out/build.log"
        echo "build FAIL (see $out/build.log)"
        echo "0 passed, 1 failed"
        exit 1
    fi
    echo "build $(( $(date +%s) - start )) s"
fi

# one case: model case files, simulation, the model's own frame check
run_case() {
    local name=$1 scenario=$2 expect_fail=$3
    shift 3
    local plusargs=("$@")
    local dir=$out/cases/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    t0=$(date +%s)
    sim_reason="not run"
    check_reason="not run"

    # case files from the model, then the simulation, then the model's own frame check
    if ! python3 -m qfmodel case "$scenario" "$dir/case" > "$dir/model.log" 2>&1 < /dev/null; then
        sim_reason="model case failed"
    elif ! python3 tb/top/prep_case.py "$dir/case" >> "$dir/model.log" 2>&1 < /dev/null; then
        sim_reason="case preparation failed"
    else
        timeout "$case_limit" "$obj/Vtb_top" +case="$dir/case" +capture="$dir/capture.txt" \
            +verilator+coverage+file+"$dir/coverage.dat" "${sim_args[@]}" "${plusargs[@]}" \
            > "$dir/sim.log" 2>&1 < /dev/null
        rc=$?
        if [ $rc -eq 124 ]; then
            sim_reason="simulation ran past ${case_limit} s"
        elif [ $rc -ne 0 ] || ! grep -q "^TB PASS" "$dir/sim.log"; then
            sim_reason="$(grep -m1 -E '^(ERROR|TB FAIL|%Error)' "$dir/sim.log" || echo "simulation exit $rc")"
        else
            sim_reason=""
        fi
        if [ -f "$dir/capture.txt" ]; then
            check_args=()
            [[ " ${plusargs[*]} " == *" +model_no_ip_id=1 "* ]] && check_args=(--no-ip-id)
            [[ " ${plusargs[*]} " == *" +model_no_source=1 "* ]] && check_args+=(--no-source)
            if python3 -m qfmodel check-frames "${check_args[@]}" "$dir/capture.txt" "$dir/case/expect.txt" \
                    > "$dir/check.log" 2>&1 < /dev/null; then
                check_reason=""
            else
                check_reason="check-frames: $(grep -m1 -E 'FAIL' "$dir/check.log" || tail -n 1 "$dir/check.log")"
            fi
        else
            check_reason="no capture file"
        fi
    fi
    seconds=$(( $(date +%s) - t0 ))
    simtime=$(grep -m1 -E '^TB (PASS|FAIL)' "$dir/sim.log" 2>/dev/null | grep -oE '[0-9.]+ us$')

    if [ $expect_fail -eq 1 ]; then
        # a self-test passes only when the simulation and the model check both reject it
        if [ -n "$sim_reason" ] && [ "$sim_reason" != "not run" ] && [ -n "$check_reason" ] \
                && [ "$check_reason" != "not run" ] && [ "$check_reason" != "no capture file" ]; then
            printf "PASS %-22s %5d s  rejected: %s\n" "$name" "$seconds" "$sim_reason"
        else
            printf "FAIL %-22s %5d s  self-test not rejected: sim '%s', check '%s'\n" "$name" "$seconds" \
                "$sim_reason" "$check_reason"
        fi
    elif [ -z "$sim_reason" ] && [ -z "$check_reason" ]; then
        printf "PASS %-22s %5d s  %s simulated\n" "$name" "$seconds" "${simtime:-?}"
    else
        printf "FAIL %-22s %5d s  %s\n" "$name" "$seconds" "${sim_reason:-$check_reason}"
    fi
}

names=()
parallel=${TB_PARALLEL:-2}
while read -r name scenario rest; do
    [ -z "$name" ] && continue
    case "$name" in \#*) continue ;; esac
    expect_fail=0
    if [ "${name:0:1}" = "!" ]; then
        expect_fail=1
        name=${name:1}
    fi
    if [ ${#only[@]} -gt 0 ] && [[ ! " ${only[*]} " =~ " $name " ]]; then
        continue
    fi
    read -r -a plusargs <<< "$rest"
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    run_case "$name" "$scenario" "$expect_fail" "${plusargs[@]}" < /dev/null > "$out/cases/$name.result" &
    names+=("$name")
done < "tb/top/$list.list"
wait

passed=0
failed=0
for name in "${names[@]}"; do
    if [ -s "$out/cases/$name.result" ]; then
        cat "$out/cases/$name.result"
    else
        echo "FAIL $name  no result"
    fi
    if grep -q "^PASS" "$out/cases/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done


# line coverage over the cases run
if [ -n "${TB_COVERAGE:-}" ]; then
    data=()
    for name in "${names[@]}"; do
        [ -f "$out/cases/$name/coverage.dat" ] && data+=("$out/cases/$name/coverage.dat")
    done
    if [ ${#data[@]} -gt 0 ] && verilator_coverage --write-info "$out/coverage.info" "${data[@]}" \
            > "$out/coverage.log" 2>&1 && python3 tb/top/coverage.py "$out/coverage.info" > "$out/coverage.txt"; then
        echo "$(tail -n 1 "$out/coverage.txt") from ${#data[@]} cases"
    else
        echo "coverage FAIL (see $out/coverage.log)"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
