set check_name estimate_spef
source scripts/check_common.tcl
set stage [check_input $::env(STAGE)]
set output $::env(OUTPUT)
set tree [expr {[info exists ::env(TREE)] && $::env(TREE)}]

# netlist and estimated parasitics of a database that is not yet extracted, for the flat timing
open_stage $stage 0 slow $tree
file mkdir [file dirname $output]
write_verilog $output.v
estimate_parasitics -placement -spef_file $output.spef
say "estimate_spef: $output.v and $output.spef from [file tail $stage]"
