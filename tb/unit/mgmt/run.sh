#!/usr/bin/env bash
# management unit: lint, testbenches in verilator, and the runs that must fail
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${MGMT_BUILD:-$root/build/mgmt}/unit
mkdir -p "$out"
cd "$root"

rtl=(rtl/common/sync_bit.sv rtl/common/crc32_step.sv rtl/top/mgmt_spi.sv rtl/top/mgmt_counters.sv
     rtl/top/mgmt_mdio.sv rtl/top/mgmt_flash.sv rtl/top/mgmt.sv rtl/top/counter_tap.sv)

verilator --lint-only -Wall sim/ecp5/USRMCLK.v "${rtl[@]}" --top-module mgmt

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Itb/unit/mgmt -Mdir "$out/obj" --top-module tb_mgmt -o tb_mgmt \
    sim/ecp5/USRMCLK.v "${rtl[@]}" tb/unit/mgmt/spi_flash_model.sv tb/unit/mgmt/mdio_phy_model.sv \
    tb/unit/mgmt/tb_mgmt.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL tb_mgmt: build"; exit 1; }

# the units that produce the link, distributor and port counts
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Mdir "$out/sources" --top-module tb_counter_sources -o tb_counter_sources \
    sim/ecp5/*.v rtl/common/*.sv rtl/link/*.sv rtl/core/task_mgr.sv rtl/core/task_ret.sv rtl/eth/*.sv \
    tb/unit/mgmt/tb_counter_sources.sv > "$out/sources_build.log" 2>&1 \
    || { tail -30 "$out/sources_build.log"; echo "FAIL tb_counter_sources: build"; exit 1; }

status=0
bench=tb_mgmt
binary=$out/obj/tb_mgmt
run() {
    local name=$1 expect=$2
    shift 2
    timeout 900 "$binary" "$@" > "$out/$name.log" 2>&1 || true
    if [ "$expect" = pass ]; then
        if grep -q "^PASS $bench" "$out/$name.log"; then
            echo "PASS $name"
        else
            grep -m 20 'ERROR\|FAIL' "$out/$name.log" || tail -5 "$out/$name.log"
            echo "FAIL $name"
            status=1
        fi
    else
        if grep -q "^FAIL $bench" "$out/$name.log" && grep -q "$expect" "$out/$name.log"; then
            echo "PASS $name (caught: $expect)"
        else
            echo "FAIL $name: the planted fault was not caught"
            status=1
        fi
    fi
}

run seed1 pass +verilator+seed+1
run seed2 pass +verilator+seed+2
run late_miso "miso changed" +verilator+seed+1 +late_miso
run corrupt_program "read-back CRC" +verilator+seed+1 +corrupt_program
run corrupt_upper "wrapping counter" +verilator+seed+1 +corrupt_upper
run miss_discard "new counter at 0x10a" +verilator+seed+1 +miss_discard
run store_32 "carry across bit 31" +verilator+seed+1 +store_bits=32
run store_48 "carry across bit 47" +verilator+seed+1 +store_bits=48

timeout 900 "$binary" +verilator+seed+1 +addr_glitch > "$out/addr_glitch.log" 2>&1 || true
if grep -q "FLASH_ADDR changed in the cycle of a command" "$out/addr_glitch.log" && ! grep -q "^PASS" "$out/addr_glitch.log"; then
    echo "PASS addr_glitch (caught: FLASH_ADDR changed)"
else
    echo "FAIL addr_glitch: the planted fault was not caught"
    status=1
fi

bench=tb_counter_sources
binary=$out/sources/tb_counter_sources
run sources_seed1 pass +verilator+seed+1
run sources_seed2 pass +verilator+seed+2
run lose_bytes "link payload bytes" +verilator+seed+1 +lose_bytes
run count_drops "link 0: .* discard pulses" +verilator+seed+1 +count_drops
run ignore_fault "port 1: down count .* the port was taken down" +verilator+seed+1 +ignore_fault
exit $status
