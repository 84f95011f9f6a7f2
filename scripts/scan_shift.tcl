lassign $argv log status report
set chains 32

# a missed limit ends the run with 3, a check that cannot run with 2
proc fail {messages} {
    foreach message $messages { puts "scan_shift: FAIL: $message" }
    exit 3
}

proc error_out {message} {
    puts "scan_shift: ERROR: $message"
    exit 2
}

proc read_text {path} {
    if {![file readable $path]} { error_out "$path cannot be read" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# chain report
set lines [split [string trim [read_text $report]] \n]
set header [split [lindex $lines 0] \t]
foreach column {chain flops scan_out slice_pin slice_flops total clocks} {
    if {$column ni $header} { error_out "$report has no column $column" }
}
set expected {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} { error_out "$report: a line does not fit its header: $line" }
    set row {}
    foreach column $header field $fields { dict set row $column $field }
    dict set expected [dict get $row chain] $row
}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $expected $chain]} { error_out "$report has no chain $chain" }
}

# the run
set text [read_text $log]
set tail [join [lrange [split [string trim $text] \n] end-4 end] \n]
if {$status == 124} { error_out "the simulation reached its time-out" }
if {$status != 0} { error_out "the simulation ended with exit $status:\n$tail" }
if {[regexp -line {^SCAN FAIL time limit.*$} $text line]} { error_out $line }
if {[regexp -line {^SCAN FAIL (scan_mode.*)$} $text -> message]} { fail [list $message] }
if {![regexp -line {^SCAN DONE } $text]} { error_out "the run in $log did not finish:\n$tail" }
if {![regexp -line {^SCAN mode set through the TAP} $text]} { error_out "the run in $log never entered scan mode" }

set measured {}
foreach {line chain point result} [regexp -all -line -inline {^SCAN CHAIN (\d+) (SLICE_PIN|SCAN_OUT) (.*)$} $text] {
    dict set measured $chain $point $result
}

# each chain at its slice pin and at its scan output
# lockup latches add no cycle, and every flop shifts through its inverting QN, so a segment of n flops
# returns the pattern after n cycles, inverted when n is odd.
set misses {}
set rows {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set row [dict get $expected $chain]
    set figures {}
    foreach point {SLICE_PIN SCAN_OUT} length [list [dict get $row flops] [dict get $row total]] \
        pin [list [dict get $row slice_pin] [dict get $row scan_out]] {
        if {![dict exists $measured $chain $point]} { error_out "the run in $log has no result for chain $chain at $pin" }
        set result [dict get $measured $chain $point]
        if {[regexp {^LENGTH (\d+) INVERTED ([01])$} $result -> cycles inverted]} {
            lappend figures $cycles [expr {$inverted ? "yes" : "no"}]
            if {$cycles != $length} {
                lappend misses "chain $chain reaches $pin in $cycles cycles, and the chain report gives $length flops"
            } elseif {$inverted != $length % 2} {
                lappend misses "chain $chain returns its pattern [expr {$inverted ? "inverted" : "true"}] at $pin after $length flops"
            }
        } elseif {[regexp {^UNKNOWN in (\d+) of the last (\d+) cycles$} $result -> unknown window]} {
            lappend figures X -
            lappend misses "chain $chain is unknown at $pin in $unknown of the last $window shift cycles"
        } elseif {[regexp {^NO MATCH} $result]} {
            lappend figures none -
            lappend misses "chain $chain does not return its pattern at $pin"
        } elseif {[regexp {^MATCHES at (\d+) lengths$} $result -> count]} {
            lappend figures many -
            lappend misses "chain $chain matches its pattern at $pin at $count lengths"
        } else {
            error_out "chain $chain at $pin: a result that cannot be read: $result"
        }
    }
    lassign $figures top_cycles top_inverted all_cycles all_inverted
    set slice_cycles [expr {[string is integer -strict $top_cycles] && [string is integer -strict $all_cycles] ? $all_cycles - $top_cycles : "-"}]
    lappend rows [list $chain [dict get $row clocks] [dict get $row flops] $top_cycles [dict get $row slice_flops] $slice_cycles \
        [dict get $row total] $all_cycles $all_inverted]
}

puts [format "%-5s  %-11s  %-15s  %-16s  %-16s  %s" chain "top clocks" "top report/run" "slice report/run" "chain report/run" inverted]
foreach row $rows {
    lassign $row chain clocks top top_run slice slice_run total total_run inverted
    puts [format "%-5s  %-11s  %-15s  %-16s  %-16s  %s" $chain $clocks "$top/$top_run" "$slice/$slice_run" "$total/$total_run" $inverted]
}
if {[llength $misses]} { fail $misses }
set lengths [lmap row $rows { lindex $row 7 }]
puts "scan shift: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cycles, every segment as the chain report gives it"
puts "scan_shift: PASS"
