source flow/common.tcl
open_stage $build/9_cts.odb 1 {slow fast} 1
if {[llength $repair_dont_use]} { set_dont_use $repair_dont_use }
file mkdir $build/reports

# global routes
set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 10_groute_before_repair

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

global_connect
check_supplies
estimate_parasitics -global_routing
report_stage 10_groute

save_stage 10_groute
