source flow/common.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "13_final"}]
set routed [expr {$stage eq "13_final"}]

# one corner a session, or the fast view takes the slow clock-to-output
read_libraries $corner
read_db $build/$stage.odb
set_wire_values

# constraints without driving cells, which the view would count into every arc, and on the routed slice
# with the tree's latency and the extracted wires
set ::clock_tree_built $routed
set sdc_for_views 1
read_constraints
if {$routed} {
    set_propagated_clock [all_clocks]
    stage_parasitics extracted
} else {
    stage_parasitics placement
}

file mkdir $build/views
write_timing_model -library_name tseq_slice_$corner -cell_name tseq_slice $build/views/tseq_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/tseq_slice.lef
}
