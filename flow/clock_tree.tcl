source flow/common.tcl
open_stage $build/8_chains.odb 1 {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]

# SRAM clock pins off the tree
# the tree builder would put the SRAMs on a macro tree of their own, clocked far from the flops that
# drive them. their pins are taken off before the tree is built and hung on it afterwards.
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "tseq_slice"} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
        lappend pins [[$iterm getMTerm] getName]
        set clock_net [$iterm getNet]
        $iterm disconnect
    }
    lappend srams [list $inst $pins $clock_net]
}

# clock trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs ahead of their flops
# each SRAM is driven by a buffer of its own from the tree net whose arrival puts the SRAM's clock pins
# about sram_lead ahead of the mean register arrival, so that the SRAM inputs' hold is met by skew
# rather than by buffers.
set times [lmap pin [register_clock_pins clk] { clock_arrival $pin slow }]
set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend pending $output
        set arrival [clock_arrival [get_pins [get_full_name [get_cells [$inst getName]]]/Y] slow]
        if {$arrival ne "" && [string match BUF* [[$inst getMaster] getName]]} { lappend tree_nets [list $inst $output $arrival] }
    }
}
puts [format "clock tree: %d buffers timed, register mean %.1f ps" [llength $tree_nets] $register_mean]

proc nearest_tap {x y target} {
    set ranked {}
    foreach candidate $::tree_nets {
        lassign $candidate tap net arrival
        set box [$tap getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        lappend ranked [list [expr {abs($arrival - $target) + $distance / 2000.0}] $tap $net $arrival]
    }
    return [lrange [lindex [lsort -real -index 0 $ranked] 0] 1 end]
}

set sram_buffer [$db findMaster $sram_clock_buffer]
set sram_aim [expr {$register_mean - $sram_lead}]
set buffers {}
set index 0
foreach sram $srams {
    lassign $sram inst pins clock_net
    set box [$inst getBBox]
    set first [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$first xMin] + [$first xMax]) / 2}]
    set y [expr {([$first yMin] + [$first yMax]) / 2}]
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
    $buffer setLocation [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3000 : [$box xMax] + 1000}] $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block sram_clock_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach pin $pins { [$inst findITerm $pin] connect $leaf }
    lappend buffers [list $buffer $inst [lindex $pins 0] $x $y [expr {$sram_aim - $sram_buffer_delay}]]
    incr index
}
global_connect
detailed_placement

# the tap is chosen again where the SRAM's arrival misses its aim by more than 10 ps
for {set round 0} {$round < 4} {incr round} {
    set missed 0
    set next {}
    foreach item $buffers {
        lassign $item buffer inst pin x y target
        lassign [nearest_tap $x $y $target] tap net arrival
        set input [$buffer findITerm A]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
        lappend next [list $buffer $inst $pin $x $y $target $tap $arrival]
    }
    estimate_parasitics -placement
    set buffers {}
    foreach item $next {
        lassign $item buffer inst pin x y target tap arrival
        set at [clock_arrival [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] slow]
        set miss [expr {$at - $sram_aim}]
        puts [format "sram clock: %s/%s at %.1f ps from %s (%.1f ps), aim %.1f ps" [$inst getName] $pin $at [$tap getName] $arrival $sram_aim]
        if {abs($miss) > 10.0} { incr missed }
        lappend buffers [list $buffer $inst $pin $x $y [expr {$target - $miss}]]
    }
    if {!$missed} break
}

# constraints again, with the port budgets counted from the tree's mean arrival
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_stage 9_cts

save_stage 9_cts
