set top [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $out

# libraries, slow corner
# the macros' Liberty goes last, because the first file sets the units.
set libraries {}
foreach vt {RVT LVT} {
    set libraries [concat $libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[0-2\]*.lib*]]]
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
foreach library $libraries { read_liberty $library }
read_lef $platform/lef/asap7_tech_1x_201209.lef

# cells barred from mapping
# every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4 and DFFLQx4 are barred. the flop with
# asynchronous set and clear has none, and only the reset synchronizers and the TAP use it, which stay
# off the chains. scan flops, clock gates and latches are placed by the flow, not by synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}

# register and polarity rules
# registers keep the names and values of the RTL, so that equivalence and the RTL checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# design
read_rtl -top $top {*}$sources
if {$top eq "tseq_top"} {
    read_rtl -blackbox tseq_slice
}
link_design

# clock gates
# an always-enabled gate would be swept, so every instantiated gate is held.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# revision cells
# both ties of every revision bit are held, the one with its output open too.
set revision_ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $revision_ties]} { set_dont_touch $revision_ties }

# constraints, func mode with the scan controls free
set sdc_mode func
set sdc_scan_free 1
read_sdc -read_dir /opt/signoff [file normalize constraints/$top.sdc]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -group_path_count 20 > $out/paths.txt
write_netlist $out/$top.v
