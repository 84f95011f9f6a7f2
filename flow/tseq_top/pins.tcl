source flow/common.tcl
open_stage $build/2_macros.odb

set block [ord::get_db_block]
set pin_depth [lindex $pin_size 1]

# south edge, each pe pin straight under its slice pin
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "tseq_slice" ? $inst : [continue]} }]] {
    regexp {(\d+)$} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match pe_* $name]} continue
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name "pe$index[string range $name 2 end]" -layer $pin_layer \
            -location [list $x [expr {$pin_depth / 2}]] -pin_size $pin_size
    }
}

# west edge, the TAP's pins first from the north, then each chain's input beside its output
set west [west_pins]
set pitch [expr {$west_pin_tracks * $track_pitch}]
set y [expr {$west_track_offset + floor(($die_height - $north_band) / $track_pitch) * $track_pitch}]
foreach name $west {
    place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {[lindex $west_pin_size 0] / 2}] $y] \
        -pin_size $west_pin_size
    set y [expr {$y - $pitch}]
}

# clocks and resets in the middle of the north edge
set x [expr {$track_offset + round($die_width / 2 / $track_pitch) * $track_pitch}]
foreach name {axi_aresetn axi_aclk clk rst_n} {
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size $pin_size
    set x [expr {$x + 4 * $track_pitch}]
}

# the stream and AXI pins along the north edge, by wire length
place_pins -hor_layers $west_pin_layer -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks \
    -exclude bottom:* -exclude left:* -exclude right:*

save_stage 3_pins
