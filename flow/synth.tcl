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
synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -o $out/stat.txt stat
