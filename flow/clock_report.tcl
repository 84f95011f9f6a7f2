source flow/common.tcl
set stage $::env(STAGE)
set name [file rootname [file tail $stage]]
open_stage $stage 0 {slow fast} 1
stage_parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/clocks_$name.txt w]

proc statistics {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# insertion delay and skew of the registers, per clock and corner
puts $report "clock\tcorner\tregisters\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps"
set means {}
foreach clock [all_clocks] {
    set pins [register_clock_pins $clock]
    if {![llength $pins]} continue
    foreach corner {slow fast} {
        set times [lmap pin $pins { set at [clock_arrival $pin $corner]; expr {$at eq "" ? [continue] : $at} }]
        lassign [statistics $times] low mean high
        dict set means [get_name $clock] $corner $mean
        puts $report [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [get_name $clock] $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
}

# macro clock pins against their clock's register mean
puts $report ""
puts $report "macro_pin\tcorner\tarrival_ps\tagainst_register_mean_ps"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
        set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
        foreach corner {slow fast} {
            set at [clock_arrival $pin $corner]
            if {$at eq ""} continue
            puts $report [format "%s/%s\t%s\t%.1f\t%+.1f" [$inst getName] [[$iterm getMTerm] getName] $corner $at \
                [expr {$at - [dict get $means clk $corner]}]]
        }
    }
}

# hold buffers, by the names that hold repair gives them
set cells 0.0
set hold 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold [expr {$hold + $area}]
        incr hold_count
    }
}
puts $report ""
puts $report [format "hold_buffers %d\nhold_buffer_area_um2 %.1f\ncell_area_um2 %.1f\nhold_buffer_share_pct %.2f" \
    $hold_count $hold $cells [expr {100.0 * $hold / $cells}]]

# slack at each corner
puts $report ""
foreach corner {slow fast} {
    puts $report [format "setup_wns_%s_ps %.1f\nsetup_tns_%s_ps %.1f\nhold_wns_%s_ps %.1f\nhold_tns_%s_ps %.1f" \
        $corner [worst_slack -max -corner $corner] $corner [total_negative_slack -max -corner $corner] \
        $corner [worst_slack -min -corner $corner] $corner [total_negative_slack -min -corner $corner]]
}
close $report
puts [read [set channel [open $build/reports/clocks_$name.txt]]][close $channel]
