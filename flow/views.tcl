source flow/common.tcl
set corner $::env(CORNER)

# one corner a session, or the fast view takes the slow clock-to-output
read_libraries $corner
read_db $build/13_final.odb
set_wire_values

# constraints without driving cells, which the view would count into every arc, and with the tree's latency
set ::clock_tree_built 1
set sdc_for_views 1
read_constraints
set_propagated_clock [all_clocks]
stage_parasitics extracted

file mkdir $build/views
write_timing_model -library_name tseq_slice_$corner -cell_name tseq_slice $build/views/tseq_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/tseq_slice.lef
}
