source flow/common.tcl
set corner $::env(CORNER)

# one corner a session, or the fast view takes the slow clock-to-output
read_libraries $corner
read_db $build/7_placed.odb
source $platform/setRC.tcl

# constraints without driving cells, which the view would count into every arc
set sdc_for_views 1
read_constraints
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name tseq_slice_$corner -cell_name tseq_slice $build/views/tseq_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/tseq_slice.lef
}
