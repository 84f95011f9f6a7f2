source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT)

# one corner a session, as sign-off times it
read_libraries $corner
read_db $build/13_final.odb
set_wire_values
stage_parasitics extracted
set ::clock_tree_built 1
set ::sdc_mode $mode
set ::sdc_scan_free 0
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# the test inputs that the tester drives, by level
set groups {scan_en_i scan_in_i*}
if {$level eq "tseq_top"} { lappend groups tap_tms_i tap_tdi_i }

file delete [file rootname $out].rpt
set channel [open $out w]
puts $channel "level\tmode\tcorner\tports\tsetup_slack_ps\tsetup_endpoint\thold_slack_ps\thold_endpoint"
foreach group $groups {
    set ports [get_ports $group]
    if {![llength $ports]} { error "test inputs: no port $group in $level" }
    set row [list $level $mode $corner $group]
    foreach side {max min} {
        # the worst path that ends inside the level, since scan_en_i also reaches scan_out_o, whose own
        # budget is an output's
        set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]
        set path ""
        foreach candidate $paths {
            if {[get_property [get_property $candidate endpoint] direction] eq "output"
                && [llength [get_ports -quiet [get_full_name [get_property $candidate endpoint]]]]} continue
            set path $candidate
            break
        }
        if {$path eq ""} { error "test inputs: no $side path from $group into $level in $mode mode at $corner" }
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        # the worst path in full, with its launching edge and input delay
        report_checks -from $ports -to [get_property $path endpoint] -path_delay $side -format full_clock_expanded \
            -digits 1 >> [file rootname $out].rpt
        if {$side eq "max"} {
            set setup [list [format %.1f $slack] $endpoint]
        } else {
            set hold [list [format %.1f $slack] $endpoint]
        }
    }
    puts $channel [join [concat $row $setup $hold] "\t"]
    puts [format "test inputs: %s %s %s %-11s setup %s ps at %s, hold %s ps at %s" $level $mode $corner $group \
        {*}$setup {*}$hold]
}
close $channel
