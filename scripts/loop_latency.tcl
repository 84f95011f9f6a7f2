lassign $argv log document
set limit 6

# a missed limit ends the run with 3, a check that cannot run with 2
proc fail {message} {
    puts "loop_latency: FAIL: $message"
    exit 3
}

proc error_out {message} {
    puts "loop_latency: ERROR: $message"
    exit 2
}

proc read_text {path} {
    if {![file readable $path]} { error_out "$path cannot be read" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# measured by the testbench's loop run, which must pass
set text [read_text $log]
if {![regexp -line {^FIGURE loop_latency_cycles (\d+)$} $text -> measured]} { error_out "$log has no loop_latency_cycles figure" }
if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL$} $text]} { error_out "the run in $log did not pass" }

# documented pipeline: the cycle in which window n's strobe selects are registered
set text [read_text $document]
if {![regexp -line {^strobe selects of window n registered\s+n\+(\d+)\s*$} $text -> documented]} {
    error_out "$document gives no cycle for the registered strobe selects"
}

puts "loop latency: $measured cycles measured, $documented documented (limit $limit)"
if {$measured > $limit} { fail "$measured cycles from the slice pins to the strobe select, over $limit" }
if {$measured != $documented} { fail "the testbench measures $measured cycles and the pipeline is documented with $documented" }
puts "loop_latency: PASS"
