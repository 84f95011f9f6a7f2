# skew that the chip may leave between axi_aclk and clk at the top's pins, from the hand-off views
# clk and axi_clk are timed as one domain with no skew at the pins, so the slack of the paths between them
# bounds how late or early axi_aclk may arrive against clk. one corner a session, since with two loaded a generated clock's latency mixes them. the
# top's netlist, parasitics and func constraints are those of make views, with the slice's timing views.
# a corner without a path between the two clocks, or a file that cannot be read, ends the run with 2.
set check_name axi_skew
source scripts/check_common.tcl
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set output $::env(OUTPUT)
set rc [dict get {slow rcmax fast rcmin typical rcmax} $corner]

foreach file [list $views/tseq_top/tseq_top.v $views/tseq_top/tseq_top_${rc}.spef $views/tseq_top/tseq_top_func.sdc \
        $views/tseq_slice/tseq_slice_$corner.lib] {
    check_input $file
}
read_libraries $corner
read_verilog $views/tseq_top/tseq_top.v
link_design tseq_top
read_spef $views/tseq_top/tseq_top_${rc}.spef
read_sdc $views/tseq_top/tseq_top_func.sdc

# a later axi_aclk shortens the hold of clk to axi_clk and the setup of axi_clk to clk, an earlier one the
# hold of axi_clk to clk and the setup of clk to axi_clk; each bound is the smaller of its two slacks
proc worst {from to delay} {
    global corner
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { check_error "no path from $from to $to at $corner" }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set rows {}
foreach {bound hold_from hold_to setup_from setup_to} {latest clk axi_clk axi_clk clk earliest axi_clk clk clk axi_clk} {
    lassign [worst $hold_from $hold_to min] hold hold_end
    lassign [worst $setup_from $setup_to max] setup setup_end
    foreach {from to delay} [list $hold_from $hold_to min $setup_from $setup_to max] {
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -digits 1 -fields {slew cap} \
            > [file rootname $output]_${from}_to_${to}_$delay.txt
    }
    set skew [expr {min($hold, $setup)}]
    set binds [expr {$hold <= $setup ? "hold" : "setup"}]
    say [format "%-4s %-8s %6.1f ps by %-5s (hold %s to %s %.1f ps at %s; setup %s to %s %.1f ps at %s)" $corner $bound \
        $skew $binds $hold_from $hold_to $hold $hold_end $setup_from $setup_to $setup $setup_end]
    lappend rows [list $corner $bound [format %.1f $skew] $binds [format %.1f $hold] $hold_end [format %.1f $setup] $setup_end]
}
write_rows $output {corner bound skew_ps binds hold_slack_ps hold_endpoint setup_slack_ps setup_endpoint} $rows
