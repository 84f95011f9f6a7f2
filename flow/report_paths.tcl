source flow/common.tcl

# func mode as sign-off reads it, with the test controls held
open_stage $build/7_placed.odb 0
estimate_parasitics -placement
file mkdir $build/reports

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1 \
    > $build/reports/func_paths.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1 > $build/reports/func_ends.txt

# one line an endpoint, at its worst edge: slack, start and end
set channel [open $build/reports/func_paths.txt]
set text [read $channel]
close $channel
set start ""
set end ""
set group ""
set rows {}
set seen {}
foreach line [split $text \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    regexp {^Path Group: (.+)$} $line -> group
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack] && ![dict exists $seen $end]} {
        lappend rows [list $slack $group $start $end]
        dict set seen $end 1
    }
}
set table [open $build/reports/func_paths.tsv w]
puts $table "slack_ps\tgroup\tstartpoint\tendpoint"
foreach row [lsort -real -index 0 $rows] { puts $table [join $row \t] }
close $table
puts [format "func setup: worst %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
