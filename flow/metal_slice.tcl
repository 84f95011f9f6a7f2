source flow/common.tcl
open_stage $::env(START_DB) 1 {slow fast} 1
file mkdir $build/reports
source flow/eco_common.tcl
source flow/metal_common.tcl

check_base $::env(BASE_DIGEST) $::env(BASE_GDS)
record_base
set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -start_incremental

# arm clears the flags
# ARM without DISARM clears done through the gate ahead of its D pin, whose B inputs carry disarm and the
# complement of arm. the same term, kept as its complement, gates the next state of both flags.
set done [cell_of {u_back.u_pointer.done_o$_SDFFE_PP0P_} SDFH*]
set arm [cell_of {u_regs.arm_o$_SDFF_PP0_} SDFH*]
set done_gate [driver_of [pin_net $done D]]
set done_gate [cell_of [[$done_gate getInst] getName] OA331*]
set disarm [pin_net $done_gate B1]
set arm_low [pin_net $done_gate B2]
if {$arm_low ne [pin_net $arm QN]} { error "eco: the done gate's B2 is not the complement of arm" }

set flags {}
foreach name {underrun_o lock_lost_o} {
    lappend flags [cell_of "u_back.u_pointer.$name\$_SDFFE_PP0P_" SDFH*]
}
lassign [middle $flags] x y
set keep [use_gate [take_spare or2 $x $y "ARM without DISARM, complement"] [list A $arm_low B $disarm] eco13_flag_keep]
foreach flag $flags name {underrun lock_lost} {
    lassign [middle [list $flag]] x y
    set next [pin_net $flag D]
    set gate [take_spare and2 $x $y "$name next state, cleared by ARM"]
    set gated [use_gate $gate [list A $next B $keep] eco13_${name}_next]
    rewire [$flag findITerm D] $gated
}

# supply at the west register-file bank's clock buffer
# its rails end at the bank's halo, and were fed from the east alone, by the stripes at x = 12.156 um. each
# rail is taken on M2 into the halo, the ground rail straight up to the M6 ground strap above it, and the
# supply rail through an M5 segment to the M6 supply strap to the north.
proc microns {value} { return [expr {round($value * $::dbu)}] }
proc add_via {swire name x y} {
    set via [$::block findVia $name]
    if {$via eq "NULL"} { error "grid: no via $name in the block" }
    odb::dbSBox_create $swire $via [microns $x] [microns $y] STRIPE
}
proc add_wire {swire layer x1 y1 x2 y2} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] [microns $x1] [microns $y1] [microns $x2] [microns $y2] STRIPE
}
proc strap {net x y} {
    set best {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            if {[$box xMin] > [microns $x] || [$box xMax] < [microns $x] || [$box yMax] < [microns $y]} continue
            if {![llength $best] || [$box yMin] < [lindex $best 0]} { set best [list [$box yMin] [$box yMax]] }
        }
    }
    if {![llength $best]} { error "grid: no M6 strap of $net over ($x, $y)" }
    return [lmap value $best { expr {$value / double($::dbu)} }]
}
# a stack of vias, with each metal between two of them filled to one rectangle, since the router takes the
# cross of two enclosures for a shape that is not a rectangle
proc add_stack {swire x y names} {
    set extents {}
    foreach name $names {
        set via [add_via $swire $name $x $y]
        foreach box [[$::block findVia $name] getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $extents [$layer getName]]} {
                lassign [dict get $extents [$layer getName]] x1 y1 x2 y2 count
                set shape [list [expr {min($x1, [lindex $shape 0])}] [expr {min($y1, [lindex $shape 1])}] \
                    [expr {max($x2, [lindex $shape 2])}] [expr {max($y2, [lindex $shape 3])}] [incr count]]
            } else {
                lappend shape 1
            }
            dict set extents [$layer getName] $shape
        }
    }
    dict for {layer shape} $extents {
        lassign $shape x1 y1 x2 y2 count
        if {$count < 2} continue
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] [expr {[microns $x] + $x1}] [expr {[microns $y] + $y1}] \
            [expr {[microns $x] + $x2}] [expr {[microns $y] + $y2}] STRIPE
    }
}
set buffer [cell_of macro_clock_buffer_0 BUFx12f*]
set box [$buffer getBBox]
set row_start 10.26
foreach {net rail x} [list VSS [expr {[$box yMax] / double($dbu)}] 9.95 VDD [expr {[$box yMin] / double($dbu)}] 10.15] {
    lassign [strap $net $x $rail] bottom top
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    add_wire $swire M2 [expr {$x - 0.05}] [expr {$rail - 0.009}] [expr {$row_start + 0.05}] [expr {$rail + 0.009}]
    add_stack $swire $x $rail {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
    add_wire $swire M5 [expr {$x - 0.06}] [expr {min($rail - 0.03, $bottom)}] [expr {$x + 0.06}] $top
    add_via $swire via5_6_120_288_1_2_58_322 $x [expr {($bottom + $top) / 2}]
    lappend fed [format "%s at x = %.3f um, rail y = %.3f um, strap %.3f to %.3f um" $net $x $rail $bottom $top]
}
puts "grid: rails of [$buffer getName] fed from the west, [join $fed {; }]"

# routing of the changed nets
base_unchanged "rewiring"
global_route -end_incremental
set rerouted [route_touched]
detailed_route -output_drc $build/reports/eco13_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
check_supplies
base_unchanged "routing"
write_used $build/reports/spares_used.tsv
save_stage 12_eco

# slack of the new paths at both corners
stage_parasitics extracted
report_stage 12_eco
set report [open $build/reports/eco13_paths.txt w]
foreach flag $flags {
    foreach {corner direction} {slow max fast min slow min} {
        set path [lindex [find_timing_paths -to [get_pins [$flag getName]/D] -path_delay $direction -scene $corner \
            -group_path_count 1] 0]
        puts $report [format "%s/D %s %s %.1f ps" [$flag getName] $corner $direction [get_property $path slack]]
    }
}
close $report
puts [read [set channel [open $build/reports/eco13_paths.txt]]][close $channel]
