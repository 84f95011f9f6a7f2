source flow/common.tcl

# hold of the port inputs as sign-off reads it, both corners
# the routed repair reads the constraints before extraction, so its port budgets count from a register
# chosen on unloaded clock wires. here they are read after extraction, and each input of
# eco_port_inputs whose hold at the fast corner is under eco_port_hold_margin gets one buffer before its
# register.
set ::clock_tree_built 1
read_corners {slow fast}
read_db $build/12_eco.odb
set_wire_values
stage_parasitics extracted
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc worst_path {port side} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -from [get_ports $port] -group_path_count 1] {
        if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}
proc port_slack {port side} {
    set path [worst_path $port $side]
    return [expr {[llength $path] ? [get_property $path slack] : 1e9}]
}

set short {}
if {[info exists eco_port_inputs]} {
    foreach port [get_ports $eco_port_inputs] {
        if {[get_property $port direction] ne "input"} continue
        set name [get_full_name $port]
        set hold [port_slack $name min]
        if {$hold < $eco_port_hold_margin} { lappend short $name }
    }
}
if {![llength $short]} {
    puts "ports: no port input to pad"
    file copy -force $build/12_eco.odb $build/12_ports.odb
    file mtime $build/12_ports.odb [clock seconds]
    exit 0
}

puts "ports: [llength $short] port inputs under $eco_port_hold_margin ps of hold"

# one buffer before each short input's register, the smallest that reaches the margin
set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -start_incremental
set statuses {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set added {}
set index 0
foreach port $short {
    set before [port_slack $port min]
    set endpoint [get_property [worst_path $port min] endpoint]
    set register [get_full_name [$endpoint instance]]
    set inst [$block findInst $register]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [lindex $eco_port_hold_cells 0] -load_pins $endpoint \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_hold_$index -net_name port_hold_net_$index
    set found [lmap candidate [$block getInsts] { expr {[string match port_hold_${index}* [$candidate getName]] ? $candidate : [continue]} }]
    if {[llength $found] != 1} { error "ports: [llength $found] buffers named port_hold_$index" }
    set buffer [lindex $found 0]
    foreach size $eco_port_hold_cells {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        if {[port_slack $port min] >= $eco_port_hold_margin && [port_slack $port max] >= $eco_setup_floor} break
    }
    puts [format "ports: %s %.1f ps of hold, %s before %s gives %.1f ps, setup %.1f ps" $port $before \
        [[$buffer getMaster] getName] $register [port_slack $port min] [port_slack $port max]]
    lappend added $buffer
    incr index
}

# legal places for the new buffers alone, and their nets routed
foreach inst $added { $inst setPlacementStatus PLACED }
detailed_placement
check_placement -verbose
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
global_route -end_incremental
detailed_route -output_drc $build/reports/ports_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
save_stage 12_ports

stage_parasitics extracted
report_stage 12_ports
foreach port $short {
    puts [format "ports: %s routed, hold %.1f ps, setup %.1f ps" $port [port_slack $port min] [port_slack $port max]]
}
