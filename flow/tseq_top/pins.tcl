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

# the stream and AXI pins along the north edge, where release 1.1 has them
# the pin placer sets them by wire length, which moves them with every netlist, so they are read from the
# 1.1 reference that sign-off's frozen check holds the top to.
proc reference_pins {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {all name x1 y1 x2 y2 x y} [regexp -all -inline \
            {\n\s*- (\S+) \+ NET \S+[^;]*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $text] {
        dict set pins $name [list $x1 $y1 $x2 $y2 $x $y]
    }
    return $pins
}
set reference [reference_pins $pin_reference]
foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] || [$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $reference $name]} { error "pins: $name is not in $pin_reference" }
    lassign [dict get $reference $name] x1 y1 x2 y2 x y
    place_pin -pin_name $name -layer $pin_layer \
        -location [list [ord::dbu_to_microns [expr {$x + ($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {$y + ($y1 + $y2) / 2}]]] \
        -pin_size [list [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]]]
}

save_stage 3_pins
