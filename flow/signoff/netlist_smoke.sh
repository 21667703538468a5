#!/bin/bash
# usage: flow/signoff/netlist_smoke.sh [NETLIST_JSON]
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

json=${1:-build/synth/qf_card_top.json}
out=${NETLIST_OUT:-build/signoff/netlist}
cells=$(yosys-config --datdir)/ecp5
start=$(date +%s)

if [ ! -f "$json" ]; then
    echo "NETLIST FAIL: no synthesized netlist $json (make synth writes it)"
    exit 1
fi
if [ ! -f "$cells/cells_sim.v" ]; then
    echo "NETLIST FAIL: no ECP5 cell models in $cells"
    exit 1
fi
mkdir -p "$out"

# netlist as Verilog
if ! yosys -q -l "$out/write.log" -p "read_json $json; write_verilog -noattr $out/qf_card_top.v"; then
    echo "NETLIST FAIL: write_verilog (see $out/write.log)"
    exit 1
fi

# Bind the logic cells to the installed models in yosys and flatten them, because Verilator
# had not finished compiling 120k separately parameterized cell instances after 25 minutes.
# DP16KD and the I/O and clock primitives stay instances and take their models in the
# simulator, and the tri-state buffer of mdio takes the installed model of the Yosys cell.
if ! yosys -q -l "$out/flatten.log" -p "read_verilog -lib $cells/cells_bb.v; \
        read_verilog -overwrite -I$cells $cells/cells_sim.v; read_verilog $out/qf_card_top.v; \
        hierarchy -top qf_card_top; proc; flatten; delete t:\$scopeinfo; opt_expr -mux_bool; opt_clean -purge; \
        tee -o $out/cells.txt stat; write_verilog -noattr $out/qf_card_top_cells.v"; then
    echo "NETLIST FAIL: cell binding (see $out/flatten.log)"
    exit 1
fi
echo "netlist written and bound in $(( $(date +%s) - start )) s"

# the smoke case on the netlist, same checks as on the RTL
python3 flow/signoff/run_cases.py --out "$out" --list smoke --case smoke --jobs 2 --parallel 1 \
    --build-timeout 1800 --verilator-arg=-I"$cells" --verilator-arg=-MAKEFLAGS --verilator-arg="OPT_FAST=-O0 OPT_SLOW=-O0" \
    --dut sim/ecp5/*.v "$cells/cells_sim.v" "$(yosys-config --datdir)/simcells.v" "$out/qf_card_top_cells.v"
status=$?
echo "netlist smoke $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
    echo "NETLIST FAIL"
    exit 1
fi
echo "NETLIST PASS"
