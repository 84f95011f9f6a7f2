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

# far spare flops on the extracted tree
# their buffers were sized on the placement estimate, which misjudges their long wires, so each flop
# outside the window that the other registers leave within the skew bound takes the buffer size that
# brings it nearest the window's middle. the extracted wires still hold, since only the driver changes.
proc spare_clock_window {} {
    set times {}
    foreach pin [register_clock_pins clk] {
        if {![string match spare_c* [get_full_name $pin]]} { lappend times [clock_arrival $pin slow] }
    }
    set bound [expr {0.05 * [get_property [get_clocks clk] period] - $::spare_skew_margin}]
    return [list [expr {[tcl::mathfunc::max {*}$times] - $bound}] [expr {[tcl::mathfunc::min {*}$times] + $bound}]]
}
proc spare_wire {buffer} {
    set flop [[ord::get_db_block] findInst [string range [$buffer getName] [string length spare_clock_buffer_] end]]
    lassign [$buffer getLocation] x1 y1
    lassign [$flop getLocation] x2 y2
    return [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}
proc spare_outside {buffer low high} {
    set flop [get_pins [string range [$buffer getName] [string length spare_clock_buffer_] end]/CLK]
    set arrival [clock_arrival $flop slow]
    return [expr {$arrival < $low || $arrival > $high
        || ([spare_wire $buffer] > $::spare_long_wire && [lsearch $::spare_long_sizes [[$buffer getMaster] getName]] < 0)}]
}
proc trim_spare_clocks {} {
    set block [ord::get_db_block]
    lassign [spare_clock_window] low high
    set middle [expr {($low + $high) / 2}]
    set trimmed 0
    foreach buffer [$block getInsts] {
        if {![string match spare_clock_buffer_* [$buffer getName]]} continue
        set flop [get_pins [string range [$buffer getName] [string length spare_clock_buffer_] end]/CLK]
        set arrival [clock_arrival $flop slow]
        if {![spare_outside $buffer $low $high]} continue
        # a long wire takes a strong buffer whatever its arrival, for the clock slew at the flop
        set sizes [expr {[spare_wire $buffer] > $::spare_long_wire ? $::spare_long_sizes : $::spare_clock_sizes}]
        set best {}
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            set now [clock_arrival $flop slow]
            if {![llength $best] || abs($now - $middle) < [lindex $best 0]} { set best [list [expr {abs($now - $middle)}] $size $now] }
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        puts [format "spare clock: %s at %.1f ps, window %.1f to %.1f ps, %s gives %.1f ps" [$buffer getName] $arrival \
            $low $high [lindex $best 1] [lindex $best 2]]
        incr trimmed
    }
    return $trimmed
}
set far_spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_clock_buffer_* [$inst getName]]} { incr far_spares }
}
set spare_outside 0
if {$far_spares} {
    lassign [spare_clock_window] low high
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_clock_buffer_* [$inst getName]] && [spare_outside $inst $low $high]} { incr spare_outside }
    }
}

if {$setup >= 0 && $hold >= $eco_hold_margin && !$spare_outside} {
    file copy -force $build/11_route.odb $build/12_eco.odb
    file mtime $build/12_eco.odb [clock seconds]
    exit 0
}

# hold and setup repair on the routed database, also where hold is met by less than eco_hold_margin
# only the nets that the repair touches are routed again.
set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -start_incremental
if {$spare_outside} { puts "spare clock: [trim_spare_clocks] buffers sized again" }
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
