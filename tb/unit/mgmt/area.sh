#!/usr/bin/env bash
# management unit as connected in the card: per-module statistics, then out-of-context place and route
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${MGMT_BUILD:-$root/build/mgmt}/area
speed=${SPEED:-8}
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

rtl=(rtl/common/sync_bit.sv rtl/common/crc32_step.sv rtl/top/mgmt_spi.sv rtl/top/mgmt_counters.sv
     rtl/top/mgmt_mdio.sv rtl/top/mgmt_flash.sv rtl/top/mgmt.sv rtl/top/counter_tap.sv tb/unit/mgmt/mgmt_card.sv)

yosys -q -l "$out/hier.log" -p "read_verilog -lib -specify +/ecp5/cells_bb.v; read_slang ${rtl[*]} --top mgmt_card; \
    synth_ecp5 -nowidelut -noflatten -top mgmt_card; tee -o $out/hier.txt stat"

yosys -q -l "$out/yosys.log" -p "read_verilog -lib -specify +/ecp5/cells_bb.v; read_slang ${rtl[*]} --top mgmt_card; \
    synth_ecp5 -nowidelut -top mgmt_card -json $out/mgmt_card.json; tee -o $out/stat.txt stat"

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_core", 135.0)
ctx.addClock("clk_ref", 33.3)
PY

nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context --placer static --json "$out/mgmt_card.json" \
    --pre-pack "$out/clocks.py" --threads 2 --seed 1 --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$out/nextpnr.log" | tail -3
grep "Max frequency" "$out/nextpnr.log" | tail -2
