yosys -import

set top qf_card_top
set out build/synth
set sources {}
foreach dir {rtl/common rtl/link rtl/core rtl/lane rtl/eth rtl/top} {
    lappend sources {*}[lsort [glob -nocomplain $dir/*.sv]]
}

# the ECP5 primitives are black boxes from the installed Yosys
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang --empty-blackboxes -v $primitives {*}$sources --top $top
hierarchy -check -top $top

# copies of the domain resets: 30 at the top, 4 in each of the 8 lanes and 19 in the ports
set reset_copies 81
source flow/keep_resets.tcl
synth_ecp5 -nowidelut -top $top -run begin:map_gates

# odd-width adders make their own carry-in, ahead of the Yosys arithmetic map
techmap -map flow/ecp5_alu.v
synth_ecp5 -nowidelut -top $top -run map_gates:map_ffs

# An ECP5 slice shares one clock enable and one set/reset between its two flip-flops, and a
# logic tile offers two set/reset nets to its four slices. Enables of fewer than four and
# synchronous resets of fewer than eight flip-flops go into the LUTs, because left on the
# control pins (about a thousand reset nets of one or two flip-flops) they kept nextpnr's
# final legalisation from finishing.
opt_clean
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_SDFF_?P?_} r \
    -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_SDFFE_?P??_} r \
    -cell {$_DLATCH_?_} x -mince 4 -minsrst 8
synth_ecp5 -nowidelut -top $top -run map_ffs: -json $out/$top.json
tee -o $out/stat.txt stat

# nextpnr puts a pass-out cell after every connected carry-out and a feed-in cell ahead of
# every connected carry-in, so its copy of the netlist has unread carry-outs and the
# carry-ins of flow/ecp5_alu.v cut
log [exec python3 flow/trim_carry.py $out/$top.json $out/$top.pnr.json]
