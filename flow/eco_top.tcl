source flow/common.tcl
set start $::env(START_DB)
open_stage $start 1 {slow fast} 1
if {[llength $repair_dont_use]} { set_dont_use $repair_dont_use }
file mkdir $build/reports

set db [ord::get_db]
set block [ord::get_db_block]
source flow/eco_common.tcl

# the cell that drives a pin's net, which must be of the master named
proc driver_cell {iterm master} {
    set driver [driver_of [$iterm getNet]]
    set inst [$driver getInst]
    if {![string match $master* [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a $master"
    }
    return $inst
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation {*}[location $near]
    $inst setPlacementStatus PLACED
    return $inst
}

# a new cell ahead of a pin: the pin's net goes to input A, and the pin to the cell's output
proc insert_ahead {pin master name} {
    set net [$pin getNet]
    set inst [new_cell $master $name [$pin getInst]]
    set output [odb::dbNet_create $::block eco_net_$name]
    $pin disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $pin connect $output
    touch $net
    touch $output
    return $inst
}

record_cells
remove_fillers
set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -start_incremental
set new_cells {}

# ID bit 0 from 0 to 1
# the word is formed ahead of the AXI read data register. bit 8, a 1 in both releases, takes the ID
# select through the third input of its last AND-OR, and bit 0 takes the same term by an OR ahead of its own.
set select [[driver_cell [[flop {u_axi.axi_rdata_o[8]}] findITerm D] AO32] findITerm A1]
set id_select [[driver_cell $select AO221] findITerm C]
set merge [driver_cell [[flop {u_axi.axi_rdata_o[0]}] findITerm D] AO32]
set gate [insert_ahead [$merge findITerm A1] OR2x2_ASAP7_75t_R eco_id_bit0]
[$gate findITerm B] connect [$id_select getNet]
touch [$id_select getNet]
lappend new_cells $gate

# IDCODE version from 1 to 2: bit 28 from 1 to 0, bit 29 from 0 to 1
# bit 28 loads the capture term through the third input of its AND-OR, which is tied low. bit 29 takes
# that term by an OR ahead of its D pin.
set capture_pin [[driver_cell [[flop {u_tap.dr_shift[28]}] findITerm D] AO221] findITerm C]
set capture [$capture_pin getNet]
set tie [new_cell TIELOx1_ASAP7_75t_R eco_idcode_bit28 [$capture_pin getInst]]
set low [odb::dbNet_create $block eco_net_idcode_bit28]
[$tie findITerm L] connect $low
$capture_pin disconnect
$capture_pin connect $low
touch $capture
touch $low
lappend new_cells $tie
set gate [insert_ahead [[flop {u_tap.dr_shift[29]}] findITerm D] OR2x2_ASAP7_75t_R eco_idcode_bit29]
[$gate findITerm B] connect $capture
lappend new_cells $gate

puts "eco: [llength $new_cells] cells added for the three constant bits"
complete_eco $new_cells
