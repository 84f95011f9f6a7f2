source flow/common.tcl
open_stage $build/10_groute.odb 1 {slow fast} 1
file mkdir $build/reports

set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -congestion_report_file $build/reports/congestion_route.rpt
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage 11_route
