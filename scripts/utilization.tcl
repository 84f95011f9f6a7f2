set check_name utilization
source scripts/check_common.tcl
set stage [check_input $::env(STAGE)]
set name [file rootname [file tail $stage]]
read_db $stage

# cells, taps and macros over the core
# fill and decap are left out, as sign-off counts them.
set block [ord::get_db_block]
set core [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macros [expr {$macros + [master_area $master]}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set taps [expr {$taps + [master_area $master]}]
    } elseif {![physical_only $master]} {
        set cells [expr {$cells + [master_area $master]}]
    }
}
set percent [expr {100.0 * ($cells + $taps + $macros) / $core}]
set ceiling [expr {100.0 * [lindex $utilization_limits 1]}]
say [format "%s %s: core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $level $name $core $cells $taps $macros $percent]
write_rows $checks_dir/utilization/${level}_$name.tsv {level database core_um2 cells_um2 taps_um2 macros_um2 utilization_pct} \
    [list [list $level $name [format %.1f $core] [format %.1f $cells] [format %.1f $taps] [format %.1f $macros] [format %.2f $percent]]]

# starting utilization
# the slice's outline is sized so that its synthesized cells and banks fill 53% of the core, which
# START_PCT names when STAGE is the first floorplan.
if {[info exists ::env(START_PCT)] && $::env(START_PCT) ne ""} {
    set tolerance 1.0
    if {abs($percent - $::env(START_PCT)) > $tolerance} {
        check_fail [format "the starting utilization of %s is %.1f%%, not %.0f%% +/- %.0f" $level $percent $::env(START_PCT) $tolerance]
    }
    say [format "utilization: PASS, starting utilization %.1f%% within %.0f%% +/- %.0f" $percent $::env(START_PCT) $tolerance]
} elseif {$percent > $ceiling} {
    check_fail [format "%s is %.1f%% utilized, over the level's ceiling of %.0f%%" $level $percent $ceiling]
} else {
    say [format "utilization: PASS, under the level's ceiling of %.0f%%" $ceiling]
}
