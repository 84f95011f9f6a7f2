source flow/common.tcl
open_stage $build/11_route.odb 1 {slow fast} 1
if {[llength $repair_dont_use]} { set_dont_use $repair_dont_use }
file mkdir $build/reports

# slack on extracted wires at both corners
# extraction drops the router's patches, so a database is saved only before it.
stage_parasitics extracted
report_stage 12_eco_before
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup >= 0 && $hold >= $eco_hold_margin} {
    file copy -force $build/11_route.odb $build/12_eco.odb
    file mtime $build/12_eco.odb [clock seconds]
    exit 0
}

# hold and setup repair on the routed database, also where hold is met by less than eco_hold_margin
# only the nets that the repair touches are routed again.
set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -start_incremental
if {$setup < 0} { repair_timing -setup -setup_margin 0 }
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_floor
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
save_stage 12_eco

stage_parasitics extracted
report_stage 12_eco
