#!/usr/bin/env bash
# place and route the i/o wrapper with the committed lpf, fail on any placement problem
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

out=build/io/place
mkdir -p "$out"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes -v $cells \
    rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
    rtl/top/clk_gen.sv rtl/top/link_io.sv rtl/eth/rgmii_io.sv tests/flow/io_place_top.sv \
    --top io_place_top; synth_ecp5 -nowidelut -top io_place_top -json $out/io_place_top.json"

python3 flow/check_lpf.py constraints/qf_card.lpf constraints/pin_plan.csv constraints/clocks.csv \
    --netlist "$out/io_place_top.json" --top io_place_top

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/io_place_top.json" \
    --lpf constraints/qf_card.lpf --textcfg "$out/io_place_top.config" --seed 1 --threads 2 \
    --log "$out/nextpnr.log"

if grep -E "^(Warning|ERROR)" "$out/nextpnr.log"; then
    echo "place_io: FAIL: nextpnr reported the lines above" >&2
    exit 1
fi
ecppack "$out/io_place_top.config" "$out/io_place_top.bit"
grep -E "Max frequency for clock" "$out/nextpnr.log"
echo "place_io: ok"
