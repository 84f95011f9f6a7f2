source flow/common.tcl
open_stage $build/1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_grid 2.16

# register-file banks, in name order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend banks [$inst getName] }
}
set banks [lsort $banks]
if {[llength $banks] != 2} { error "expected two register-file banks, found [llength $banks]" }

# both pin edges face the middle of the slice
# the banks' lower edge lies on a multiple of 2.16 um from the die origin, where rows (0.27) and M4
# tracks (0.048) meet, so every bank pin is on a track.
set bank_width 8.36
set bank_height 33.6
set bank_bottom [expr {floor(($core_top - $north_band - $bank_height) / $row_grid) * $row_grid}]
place_macro -macro_name [lindex $banks 0] -location [list $core_left $bank_bottom] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list [expr {$core_right - $bank_width}] $bank_bottom] -orientation R0 -exact
foreach name $banks { [$block findInst $name] setPlacementStatus FIRM }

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
