#!/bin/bash
# usage: flow/signoff/xprop.sh [RTL_DIR]   (XPROP_PINS=FILE replays an earlier recording)
# The input pins of the RTL smoke case are recorded in Verilator and replayed in Icarus on
# the RTL, so the four-state run sees the same reset sequence and traffic.
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

rtl=${1:-rtl}
out=${XPROP_OUT:-build/signoff/xprop}
until_us=${XPROP_UNTIL_US:-190}
start=$(date +%s)
mkdir -p "$out"
sources=$(ls "$rtl"/common/*.sv "$rtl"/link/*.sv "$rtl"/core/*.sv "$rtl"/lane/*.sv "$rtl"/eth/*.sv "$rtl"/top/*.sv)

# input pins from the smoke case; its own verdict does not matter here
pins=${XPROP_PINS:-$out/record/cases/smoke/pins.txt}
if [ -z "${XPROP_PINS:-}" ]; then
    python3 flow/signoff/run_cases.py --out "$out/record" --list smoke --case smoke --jobs 1 --parallel 1 \
        --verilator-arg=+define+TB_PROBES --verilator-arg=tb/gate/pin_recorder.sv \
        --plusarg "+record_pins={case}/pins.txt" --plusarg "+record_until_us=$until_us" \
        --dut sim/ecp5/*.v $sources
fi
if [ ! -s "$pins" ]; then
    echo "XPROP FAIL: no pins recorded in $pins"
    exit 1
fi
echo "pins recorded: $(wc -l < "$pins") changes, last at $(tail -n 1 "$pins" | awk '{printf "%.1f us", $1 / 1e6}')"

# elaborated RTL for Icarus, which rejects some of the SystemVerilog directly
if ! yosys -q -l "$out/elaborate.log" -p "read_slang --keep-hierarchy --empty-blackboxes \
        -v $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $sources) --top qf_card_top; \
        hierarchy -check -top qf_card_top; proc; opt_clean; simplemap t:\$bwmux; \
        write_verilog -noattr $out/qf_card_top_rtl.v"; then
    echo "XPROP FAIL: elaboration (see $out/elaborate.log)"
    exit 1
fi
if ! iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb tb/gate/xprop_tb.v sim/ecp5/*.v "$out/qf_card_top_rtl.v" \
        > "$out/iverilog.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/iverilog.log" | tail -n 20
    echo "XPROP FAIL: iverilog (see $out/iverilog.log)"
    exit 1
fi

# RESET is written after the smoke case's traffic, and the recording must outlast the pulse
reset_at_us=${XPROP_RESET_AT_US:-152}
timeout "${XPROP_TIMEOUT:-1200}" vvp -n "$out/xprop.vvp" +pins="$pins" +reset_at_us="$reset_at_us" > "$out/xprop.log" 2>&1
status=$?
grep -E "^(ok|idle|FAIL|ERROR|XPROP|RESET)" "$out/xprop.log" | grep -v "^ok" | head -n 60
grep -c "^ok" "$out/xprop.log" | sed 's/$/ probes clean/'
echo "four-state run $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || ! grep -q "^XPROP PASS" "$out/xprop.log"; then
    echo "XPROP FAIL (vvp exit $status, see $out/xprop.log)"
    exit 1
fi
