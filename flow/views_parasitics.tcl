source flow/common.tcl
set views $::env(VIEWS_OUT)
read_libraries slow
read_db $build/13_final.odb

file mkdir $views
write_verilog $views/$level.v

# parasitics at each extraction corner of sign-off
# the platform's rules hold one model, which sign-off takes for max RC at the slow corner and for min RC
# at the fast one. the cuts take the platform's via resistances, which the wire values set.
set_wire_values
foreach {rc model} {rcmax 0 rcmin 0} {
    define_process_corner -ext_model_index $model $rc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${level}_$rc.spef
}
