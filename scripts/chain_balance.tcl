lassign $argv top_report top_database slice_report slice_database
set chains 32
set limit 3.0

# a missed limit ends the run with 3, a check that cannot run with 2
proc fail {message} {
    puts "chain_balance: FAIL: $message"
    exit 3
}

proc error_out {message} {
    puts "chain_balance: ERROR: $message"
    exit 2
}

# rows of a report as dictionaries by column
proc read_report {path} {
    if {![file readable $path]} { error_out "$path cannot be read" }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header [split [lindex $lines 0] \t]
    foreach column {chain flops scan_in scan_out slice_pin slice_flops total} {
        if {$column ni $header} { error_out "$path has no column $column" }
    }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { error_out "$path: a line does not fit its header: $line" }
        set row {}
        foreach column $header field $fields { dict set row $column $field }
        foreach column {chain flops slice_flops total} {
            if {![string is integer -strict [dict get $row $column]]} { error_out "$path: $column is not a count: $line" }
        }
        lappend rows $row
    }
    return $rows
}

# a report describes the chains of the database whose content sum was taken when it was written
# a database given as - is not compared, for reports written by hand.
foreach {report database} [list $top_report $top_database $slice_report $slice_database] {
    if {$database eq "-"} continue
    set sums [file join [file dirname $report] chains.sum]
    if {![file exists $report] || ![file exists $database] || ![file readable $sums]} {
        error_out "$report, $database or $sums is missing"
    }
    set channel [open $sums]
    set written [lindex [split [read $channel] \n] 0]
    close $channel
    if {[lindex $written 1] ne $database} { error_out "$sums does not begin with the sum of $database" }
    if {[lindex $written 0] ne [lindex [exec sha256sum $database] 0]} {
        error_out "$report was written from another $database"
    }
}

# slice segments
set segments {}
foreach row [read_report $slice_report] {
    dict set segments [dict get $row chain] [dict get $row total]
}

# top chains, each one top segment and one slice segment
set lengths {}
set seen {}
foreach row [read_report $top_report] {
    set chain [dict get $row chain]
    if {[dict exists $seen $chain]} { fail "chain $chain is listed twice" }
    dict set seen $chain 1
    if {[dict get $row scan_in] ne "scan_in_i\[$chain\]" || [dict get $row scan_out] ne "scan_out_o\[$chain\]"} {
        fail "chain $chain runs from [dict get $row scan_in] to [dict get $row scan_out]"
    }
    if {![regexp {^u_slice(\d)/scan_in_i\[(\d)\]$} [dict get $row slice_pin] -> slice segment]} {
        fail "chain $chain passes no slice segment"
    }
    if {$slice != $chain / 8 || $segment != $chain % 8} { fail "chain $chain passes [dict get $row slice_pin], not u_slice[expr {$chain / 8}]/scan_in_i\[[expr {$chain % 8}]\]" }
    if {![dict exists $segments $segment]} { fail "the slice's report has no segment $segment" }
    if {[dict get $segments $segment] != [dict get $row slice_flops]} {
        fail "chain $chain counts [dict get $row slice_flops] slice flops, and segment $segment of the slice holds [dict get $segments $segment]"
    }
    set total [expr {[dict get $row flops] + [dict get $row slice_flops]}]
    if {$total != [dict get $row total]} { fail "chain $chain: $total flops in its segments, [dict get $row total] in its total" }
    lappend lengths $total
}
if {[dict size $seen] != $chains} { fail "[dict size $seen] chains, not $chains" }

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "chains: %d, %d to %d flops, longest %.2f%% over shortest (limit %.0f%%)" [llength $lengths] $shortest $longest $spread $limit]
if {$spread > $limit} { fail [format "the longest chain is %.2f%% over the shortest" $spread] }
puts "chain_balance: PASS"
