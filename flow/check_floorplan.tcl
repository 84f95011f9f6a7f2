source flow/common.tcl
source flow/checks.tcl
open_stage $::env(STAGE)

# cells are held to the keep-outs once detailed placement has made them legal
set legal [expr {![string match *6_global* $::env(STAGE)]}]

set checks [expr {[info exists ::env(FLOORPLAN_CHECKS)] ? $::env(FLOORPLAN_CHECKS) : "utilization keepouts macros pins scan layers"}]
set failed {}
foreach check $checks {
    set problems [expr {$check eq "keepouts" ? [check_keepouts $legal] : [check_$check]}]
    foreach problem [lrange $problems 0 9] { puts "  $problem" }
    if {[llength $problems] > 10} { puts "  and [expr {[llength $problems] - 10}] more" }
    puts "$check: [expr {[llength $problems] ? "FAIL" : "pass"}]"
    if {[llength $problems]} { lappend failed $check }
}
if {[llength $failed]} {
    puts "floorplan checks failed: $failed"
    exit 1
}
puts "floorplan checks passed"
