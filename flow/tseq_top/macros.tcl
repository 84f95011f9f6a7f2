source flow/common.tcl
open_stage $build/1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_grid 2.16

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort $names]
}

# slices, in index order, above the south band of pe port buffers
set slices [instances_of tseq_slice]
if {[llength $slices] != 4} { error "expected four slices, found [llength $slices]" }
set x [expr {$core_left + $west_column}]
foreach name $slices {
    place_macro -macro_name $name -location [list $x [expr {$core_bottom + $south_band}]] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $slice_width + $channel}]
}

# staging and log pairs below the north port band
# the lower edges lie on a multiple of 2.16 um from the die origin, where rows and M4 tracks meet.
proc place_pair {names left width height orientations} {
    global core_top port_band row_grid pair_gap
    set bottom [expr {floor(($core_top - $port_band - $height) / $row_grid) * $row_grid}]
    set x $left
    foreach name $names orientation $orientations {
        place_macro -macro_name $name -location [list $x $bottom] -orientation $orientation -exact
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
        set x [expr {$x + $width + $pair_gap}]
    }
}
set staging [instances_of fakeram7_64x256]
set log [instances_of fakeram_256x64]
if {[llength $staging] != 2 || [llength $log] != 2} { error "expected two staging and two log SRAMs" }
place_pair $staging [expr {$core_left + $staging_left}] 33.25 46.8 {MY R0}
place_pair $log [expr {$core_right - $log_right_margin - 2 * 16.72 - $pair_gap}] 16.72 42.0 {MY R0}

# keep-outs
# rows are cut around each macro by its halo in tapcell below, and a placement blockage over the same
# halo keeps global placement out of it too.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { halo_blockage $inst }
}

# taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 2_macros
