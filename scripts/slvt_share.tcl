set check_name slvt_share
source scripts/check_common.tcl
set stage [check_input $::env(STAGE)]
set name [file rootname [file tail $stage]]
set limit 25.0
read_db $stage
set block [ord::get_db_block]

# spoiled input for the check's own test: every second SLVT-free cell swapped to its SLVT twin
# the database refuses to swap a dont_touch cell, so the spare cells keep theirs.
if {[info exists ::env(SPOIL)] && $::env(SPOIL)} {
    read_lef [lindex [glob $platform/lef/asap7sc7p5t_*_SL_1x_*.lef] 0]
    set index 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isDoNotTouch]} continue
        if {[$master isBlock] || [physical_only $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
        if {[incr index] % 2} continue
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
}

# logic cells by flavour
# taps, fill and decap carry no logic and are not counted.
set counts {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} { check_error "[$inst getName] is a [$master getName], of no known flavour" }
    dict incr counts $flavour
    incr cells
}
if {!$cells} { check_error "$stage holds no logic cells" }
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
say [format "%s %s: %d cells, %s, SLVT %.2f%% (limit %.0f%%)" $level $name $cells \
    [join [lmap {flavour count} $counts { format "%s %d" [dict get {R RVT L LVT SL SLVT SRAM SRAM} $flavour] $count }] ", "] $share $limit]
write_rows $checks_dir/slvt/$level.tsv {level database cells slvt_cells slvt_pct} [list [list $level $name $cells $slvt [format %.2f $share]]]
if {$share > $limit} { check_fail [format "%.2f%% of the cells of %s are SLVT, over %.0f%%" $share $level $limit] }
say "slvt_share: PASS"
