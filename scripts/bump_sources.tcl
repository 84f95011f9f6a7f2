lassign $argv top_def slice_def fragment
if {$fragment eq ""} {
    puts stderr "usage: tclsh scripts/bump_sources.tcl TOP_DEF SLICE_DEF FRAGMENT"
    exit 2
}
set pitch 50.0
set pad 16.0
set point_step 2.0
set layer M9
set rails {VDD VSS}

# a missed limit ends the run with 3, a check that cannot run with 2
proc fail {message} {
    puts "bump_sources: FAIL: $message"
    exit 3
}

proc error_out {message} {
    puts "bump_sources: ERROR: $message"
    exit 2
}

# the part of a DEF from a section's first line to its END line
proc section {text name path} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} { error_out "$path has no $name section" }
    return [string range $text $start $end]
}

proc read_text {path} {
    if {![file readable $path]} { error_out "$path cannot be read" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# die, units and the straps of each supply net on one layer, from a DEF
# straps are the special wires of the net, given by their two end points and width.
proc read_straps {path layer} {
    set text [read_text $path]
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} { error_out "$path has no UNITS line" }
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} { error_out "$path has no rectangular DIEAREA" }
    set die [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }]
    set straps {}
    set net ""
    foreach line [split [section $text SPECIALNETS $path] \n] {
        regexp {^\s*- (\S+)} $line -> net
        if {[regexp "(?:ROUTED|NEW) $layer (\\d+) \[^(\]*\\( (\\d+) (\\d+) \\) \\( (\\S+) (\\S+) \\)" $line -> width xa ya xb yb]} {
            if {$xb eq "*"} { set xb $xa }
            if {$yb eq "*"} { set yb $ya }
            dict lappend straps $net [lmap value [list $width $xa $ya $xb $yb] { expr {double($value) / $units} }]
        }
    }
    return [list $die $straps]
}

# top: die and M9 straps
lassign [read_straps $top_def $layer] die straps
lassign $die die_x0 die_y0 die_x1 die_y1
foreach rail $rails {
    if {![dict exists $straps $rail]} { error_out "$top_def has no $layer straps on $rail" }
    foreach strap [dict get $straps $rail] {
        lassign $strap width xa ya xb yb
        if {$xa != $xb} { error_out "$rail has a $layer strap that is not vertical, at ($xa, $ya)" }
    }
}

# bump array, centred on the die
# each direction takes the most bumps whose pads fit inside the die.
proc bump_count {length pitch pad} {
    set count [expr {int(floor(($length - $pad) / $pitch)) + 1}]
    if {$count < 1} { error_out "the die is smaller than one pad" }
    return $count
}
set columns [bump_count [expr {$die_x1 - $die_x0}] $pitch $pad]
set rows [bump_count [expr {$die_y1 - $die_y0}] $pitch $pad]
set first_x [expr {$die_x0 + ($die_x1 - $die_x0 - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {$die_y0 + ($die_y1 - $die_y0 - ($rows - 1) * $pitch) / 2.0}]

# points on the straps under each pad
# a bump feeds the M9 straps of its rail under its pad, so it is given as points along them over the pad
# rather than as one point, which would crowd its current into one strap. VDD where row + column is even.
set sources {}
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set rail [lindex $rails [expr {($row + $column) % 2}]]
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        set points 0
        foreach strap [dict get $straps $rail] {
            lassign $strap width strap_x ya strap_x yb
            if {abs($strap_x - $x) > ($pad - $width) / 2.0} continue
            for {set along [expr {$y - $pad / 2.0}]} {$along <= $y + $pad / 2.0 + 1e-6} {set along [expr {$along + $point_step}]} {
                if {$along < min($ya, $yb) || $along > max($ya, $yb)} continue
                dict lappend sources $rail [format {["%s", %.3f, %.3f]} $::layer $strap_x $along]
                incr points
            }
        }
        if {!$points} { fail [format "the %s bump at (%.1f, %.1f) has no %s strap of its rail under its pad" $rail $x $y $layer] }
        dict lappend bumps $rail [list $x $y $points]
    }
}

# nearest bumps of one rail
foreach rail $rails {
    set nearest 1e9
    set own [dict get $bumps $rail]
    foreach a $own {
        foreach b $own {
            if {$a eq $b} continue
            set nearest [expr {min($nearest, hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]))}]
        }
    }
    if {[llength $own] < 2} { error_out "$rail has [llength $own] bump" }
    set counts [lmap bump $own { lindex $bump 2 }]
    puts [format "%s: %d bumps, nearest %.1f um apart, %d to %d points a bump, %d points" $rail [llength $own] $nearest \
        [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] [llength [dict get $sources $rail]]]
    if {abs($nearest - $pitch * sqrt(2)) > 0.1} { fail "$rail bumps are not in a checkerboard at a $pitch um pitch" }
}
puts [format "top: die %.3f x %.3f um, %d x %d bumps, first at (%.3f, %.3f), pad %.0f um, %d %s straps on VDD and %d on VSS" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $columns $rows $first_x $first_y $pad \
    [llength [dict get $straps VDD]] $layer [llength [dict get $straps VSS]] $layer]

# fragment for the top's configuration
file mkdir [file dirname $fragment]
set channel [open $fragment w]
puts $channel "\[power\]"
foreach rail $rails {
    puts $channel "sources.$rail = \["
    puts $channel "    [join [dict get $sources $rail] ",\n    "],"
    puts $channel "\]"
}
close $channel

# slice: fed at its block pins
# with no sources the analysis feeds a net over its block pins on their highest layer, which for the slice
# are the M6 straps that the top joins, so the slice needs no entry.
set pins [section [read_text $slice_def] PINS $slice_def]
foreach rail $rails {
    set start [string first "- $rail + NET $rail " $pins]
    if {$start < 0} { error_out "$slice_def has no $rail pin" }
    set end [string first "\n    - " $pins $start]
    set shapes [string range $pins $start [expr {$end < 0 ? "end" : $end}]]
    set layers [lsort -unique [regexp -all -inline {LAYER M\d} $shapes]]
    set count [regexp -all {LAYER M\d} $shapes]
    if {$layers ne [list "LAYER M6"]} { fail "the slice's $rail pins are on [join $layers {, }], not on M6 alone" }
    puts "slice: $rail has $count block pin shapes on M6, where the analysis feeds it by default"
}
puts "bump_sources: PASS, paste $fragment into signoff/tseq_top.toml (the two keys under its \[power\] table)"
