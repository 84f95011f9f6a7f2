source flow/common.tcl
open_stage $build/2_macros.odb

set south [south_pins]
set north [north_pins]

# every port exactly once
set ports [lsort [lmap term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]]
if {[lsort [concat $south $north]] ne $ports} { error "the pin order does not list every port of $level once" }

# centred rows of pins on M5 tracks
proc place_row {names y tracks} {
    global die_width pin_layer pin_size track_offset track_pitch
    set pitch [expr {$tracks * $track_pitch}]
    set span [expr {([llength $names] - 1) * $pitch}]
    set first [expr {round(($die_width - $span) / 2 / $track_pitch)}]
    set x [expr {$track_offset + $first * $track_pitch}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
        set x [expr {$x + $pitch}]
    }
}
set pin_depth [lindex $pin_size 1]
place_row $south [expr {$pin_depth / 2}] $south_pin_tracks
place_row $north [expr {$die_height - $pin_depth / 2}] $north_pin_tracks

save_stage 3_pins
