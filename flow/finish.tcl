source flow/common.tcl
open_stage $build/12_ports.odb 1 {slow fast} 1

# every free site filled
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# hand-off: layout and netlist, then the parasitics, since extraction drops the router's patches
save_stage 13_final
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
stage_parasitics extracted
report_stage 13_final
