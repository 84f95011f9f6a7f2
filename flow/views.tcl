source flow/common.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "13_final"}]
set routed [expr {$stage eq "13_final"}]
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$build/views"}]

# one corner a session, or the fast view takes the slow clock-to-output
read_libraries $corner
read_db $build/$stage.odb
set_wire_values

# constraints without driving cells, which the view would count into every arc, and on the routed level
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

file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
