source flow/common.tcl
open_stage $build/6_global.odb

# spare cells
source flow/spares.tcl
source flow/revision_cells.tcl

# electrical and setup repair on the placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# legal placement
detailed_placement
improve_placement
if {[reach_far_cells]} { detailed_placement }
check_placement -verbose
check_spares

global_connect
check_supplies
estimate_parasitics -placement
report_stage 7_placed

save_stage 7_placed
write_def $build/placed.def
write_verilog $build/7_placed.v
