source flow/common.tcl
set mode $::env(MODE)
set views $::env(VIEWS_OUT)
set reports $::env(VIEWS_REPORTS)
set written $views/${level}_$mode.sdc

# both corners with the extracted wires, as sign-off times them, so that each port budget counts from
# the register nearest the mean clock arrival at either corner
read_corners {slow fast}
read_db $build/13_final.odb
set_wire_values
stage_parasitics extracted
set ::clock_tree_built 1

# the project's constraints in this mode with the test controls held, or, to check it, the file written
if {[info exists ::env(CHECK_SDC)]} {
    set role check
    read_sdc $::env(CHECK_SDC)
} else {
    set role project
    set ::sdc_mode $mode
    set ::sdc_scan_free 0
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]
    file mkdir $views
    write_sdc -digits 4 $written.raw

    # driving cells without their library, so that the file serves at every corner
    set channel [open $written.raw]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set channel [open $written w]
    puts $channel "# $level constraints in $mode mode, written by flow/views_sdc.tcl (make views)"
    puts $channel "# from constraints/$level.sdc"
    puts -nonewline $channel $text
    close $channel
    file delete $written.raw
}

# every endpoint's worst slack at both corners, which the check compares
# the first timing update reports the libraries' gaps, which must go to the log, not into the reports.
set setup [worst_slack -max]
set hold [worst_slack -min]
file mkdir $reports
foreach corner {slow fast} {
    report_checks -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 -format end \
        -scenes $corner -digits 2 > $reports/${level}_${mode}_${role}_$corner.end
    set channel [open $reports/${level}_${mode}_${role}_$corner.end]
    set endpoints [regexp -all -line {\((MET|VIOLATED)\)$} [read $channel]]
    close $channel
    if {!$endpoints} { error "no endpoint is timed at $corner in $mode mode" }
}
puts [format "views: %s %s mode, %s constraints, setup %.1f ps, hold %.1f ps" $level $mode $role $setup $hold]

# worst slack between each pair of clocks, which bounds the skew that the chip may leave between their pins
if {$role eq "project"} {
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch eq $capture} continue
            foreach corner {slow fast} {
                set slacks {}
                foreach delay {max min} {
                    set worst {}
                    set paths [find_timing_paths -from $launch -to $capture -path_delay $delay \
                        -group_path_count 1 -scenes $corner]
                    foreach path $paths {
                        set slack [get_property $path slack]
                        if {$worst eq "" || $slack < $worst} { set worst $slack }
                    }
                    lappend slacks [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]
                }
                if {$slacks ne {none none}} {
                    puts [format "views: %s to %s at %s, setup %s, hold %s" [get_name $launch] [get_name $capture] \
                        $corner {*}$slacks]
                }
            }
        }
    }
}
