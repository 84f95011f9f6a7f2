source flow/common.tcl
read_db $build/13_final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# bumps at the specification's pitch over the whole block, VDD and VSS alternating
set pitch 50.0
set pad 16.0

# the M9 straps of each rail, by their middle in x
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $name [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}

# each bump feeds the straps under its pad, at four points along each
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
    for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {($column + 0.5) * $pitch}]
        set y [expr {($row + 0.5) * $pitch}]
        dict incr bumps $net
        foreach strap [dict get $straps $net] {
            lassign $strap middle bottom top
            if {abs($middle - $x) > $pad / 2} continue
            foreach step {-0.375 -0.125 0.125 0.375} {
                set at [expr {$y + $step * $pad}]
                if {$at < $bottom || $at > $top} continue
                dict lappend points $net [format {["M9", %.3f, %.3f]} $middle $at]
            }
        }
    }
}

# the sources lines of the top's sign-off configuration, written in place
set file signoff/tseq_top.toml
set channel [open $file]
set lines [split [read $channel] \n]
close $channel
set kept {}
foreach line $lines {
    if {[regexp {^sources\.(VDD|VSS) = } $line]} continue
    lappend kept $line
    if {$line eq "\[power\]"} {
        foreach net {VDD VSS} { lappend kept "sources.$net = \[[join [dict get $points $net] {, }]\]" }
    }
}
set channel [open $file w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "power sources: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, [llength [dict get $points VDD]] and [llength [dict get $points VSS]] points"
