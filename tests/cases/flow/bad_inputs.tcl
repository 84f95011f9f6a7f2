source flow/common.tcl
source flow/checks.tcl
open_stage $::env(STAGE)

set block [ord::get_db_block]
set db [ord::get_db]
set missed {}

# each case spoils one input, runs its check, and puts the input back
# the check must fail with a message that matches the pattern, not for some other reason.
proc expect_failure {name pattern spoil check restore} {
    global missed
    uplevel #0 $spoil
    set caught [catch {uplevel #0 $check} result]
    uplevel #0 $restore
    set messages [expr {$caught ? [list $result] : $result}]
    set found [lsearch -inline -glob $messages $pattern]
    if {$found ne ""} {
        puts "case $name: failed as it must ([lindex [split $found \n] 0])"
    } else {
        puts "case $name: did not fail as it must ([lindex $messages 0])"
        lappend missed $name
    }
}

proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { return $inst }
    }
    error "no instance of $pattern"
}

# utilization over the limit
set decap [$db findMaster DECAPx10_ASAP7_75t_R]
set core [$block getCoreArea]
set count [expr {int(double([$core dx]) * [$core dy] / ([$decap getWidth] * [$decap getHeight]))}]
expect_failure utilization {*utilization*outside*} {
    set extra {}
    for {set index 0} {$index < $count} {incr index} { lappend extra [odb::dbInst_create $block $decap spoil_$index] }
} {check_utilization} {
    foreach inst $extra { odb::dbInst_destroy $inst }
}

# a cell in a macro's keep-out
set bank [lindex [macro_insts] 0]
set cell [first_inst SDFHx1_*]
set old_location [$cell getLocation]
expect_failure keepout {*keep-out*} {
    set box [$bank getBBox]
    $cell setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 1080}]
} {check_keepouts 1} {
    $cell setLocation {*}$old_location
}

# macro turned, moved off the grid, and onto another
set old_orient [$bank getOrient]
set old_origin [$bank getOrigin]
set old_status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
expect_failure macro_orientation {*is R180, not*} {$bank setOrient R180} {check_macros} {$bank setOrient $old_orient}
expect_failure macro_grid {*off the*grid*} {
    $bank setOrigin [expr {[lindex $old_origin 0] + 1}] [expr {[lindex $old_origin 1] + 1}]
} {check_macros} {$bank setOrigin {*}$old_origin}
set other [lindex [macro_insts] 1]
expect_failure macro_overlap {*overlaps*} {
    $bank setLocation [[$other getBBox] xMin] [[$other getBBox] yMin]
} {check_macros} {$bank setOrigin {*}$old_origin}
expect_failure macro_status {*not fixed*} {} {check_macros} {}
$bank setPlacementStatus $old_status

# two south pins swapped, and one on the wrong edge
proc pin_of {name} { return [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] }
proc move_pin {name dx dy} {
    set box [lindex [[pin_of $name] getBoxes] 0]
    set layer [$box getTechLayer]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    lassign $edges x0 y0 x1 y1
    odb::dbBox_create [pin_of $name] $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}
if {$level eq "tseq_slice"} {
    set first [lindex [south_pins] 0]
    set second [lindex [south_pins] 1]
    set gap [expr {[lindex [pin_box $second] 0] - [lindex [pin_box $first] 0]}]
    expect_failure pin_order {*out of order*} {move_pin $first $gap 0; move_pin $second -$gap 0} {check_pins} {move_pin $first -$gap 0; move_pin $second $gap 0}
    set height [expr {[[$block getDieArea] yMax] - [lindex [pin_box $first] 3]}]
    expect_failure pin_side {*edge, not south*} {move_pin $first 0 $height} {check_pins} {move_pin $first 0 -$height}
}

if {$level eq "tseq_top"} {
    set first [lindex [lsort [lmap term [$block getBTerms] { expr {[string match pe0_data_i* [$term getName]] ? [$term getName] : [continue]} }]] 0]
    expect_failure pin_under_slice {*is not under*} {move_pin $first 48 0} {check_pins} {move_pin $first -48 0}
    set last [lindex [lsort [lmap inst [macro_insts] { expr {[[$inst getMaster] getName] eq "tseq_slice" ? [$inst getName] : [continue]} }]] end]
    set slice [$block findInst $last]
    set old_slice_origin [$slice getOrigin]
    $slice setPlacementStatus PLACED
    expect_failure channel {*channel between*} {
        $slice setOrigin [expr {[lindex $old_slice_origin 0] + 4320}] [lindex $old_slice_origin 1]
    } {check_macros} {$slice setOrigin {*}$old_slice_origin}
    $slice setPlacementStatus FIRM
}

# a flop left without its scan twin
set plain [$db findMaster DFFHQNx1_ASAP7_75t_R]
expect_failure scan_swap {*not scan flops*} {set spoiled [odb::dbInst_create $block $plain spoil_flop]} {check_scan} {odb::dbInst_destroy $spoiled}

# routing above the specification's top layer
set old_layer $top_routing_layer
expect_failure routing_layer {*above*} {set top_routing_layer M8} {check_layers} {set top_routing_layer $old_layer}

# an output without its delay
set output [get_ports [dict get {tseq_slice evt_busy_o tseq_top vs_ready_o} $level]]
expect_failure unconstrained {*unconstrained*} {unset_output_delay -clock clk $output} {check_constraints} {
    set_output_delay -clock clk 500 $output
}

# a constraint that matches nothing
set spoiled_sdc [file join $build spoiled.sdc]
set channel [open $spoiled_sdc w]
puts $channel "set_false_path -to \[get_ports no_such_port\]"
close $channel
expect_failure unmatched_constraint {*not found*} {} {read_constraints $spoiled_sdc} {}

# a supply pin off its net
set cell [first_inst SDFHx1_*]
set supply [$cell findITerm VDD]
set supply_net [$supply getNet]
expect_failure unconnected_supply {*not connected*} {$supply disconnect} {check_supplies} {$supply connect $supply_net}

if {[llength $missed]} {
    puts "bad inputs that passed: $missed"
    exit 1
}
puts "every check failed on its bad input"
