#!/usr/bin/env bash
# management unit alone: synthesis and out-of-context place and route, a third above 100 MHz
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${MGMT_BUILD:-$root/build/mgmt}/timing
speed=${SPEED:-8}
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

rtl=(rtl/common/sync_bit.sv rtl/common/crc32_step.sv rtl/top/mgmt_spi.sv rtl/top/mgmt_counters.sv
     rtl/top/mgmt_mdio.sv rtl/top/mgmt_flash.sv rtl/top/mgmt.sv)

# USRMCLK comes from the installed cell library as a black box
yosys -q -l "$out/yosys.log" -p "read_verilog -lib -specify +/ecp5/cells_bb.v; read_slang ${rtl[*]} --top mgmt; \
    synth_ecp5 -nowidelut -top mgmt -json $out/mgmt.json; tee -o $out/stat.txt stat"

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_core", 133.3)
ctx.addClock("clk_ref", 33.3)
PY

nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context --json "$out/mgmt.json" \
    --pre-pack "$out/clocks.py" --threads 2 --seed 1 --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/nextpnr.log" | tail -8
