set check_name hold_buffers
source scripts/check_common.tcl
set stage [check_input $::env(STAGE)]
set name [file rootname [file tail $stage]]
set limit 8.0
read_db $stage
set block [ord::get_db_block]

# hold buffers are the cells that hold repair inserted, which it names hold<N>
proc hold_buffer {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

proc areas {block} {
    set cells 0.0
    set hold 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        set cells [expr {$cells + [master_area $master]}]
        if {[hold_buffer $inst]} {
            set hold [expr {$hold + [master_area $master]}]
            incr count
        }
    }
    return [list $cells $hold $count]
}

# spoiled input for the check's own test: hold buffers added until they hold another 4% of the area
if {[info exists ::env(SPOIL)] && $::env(SPOIL)} {
    lassign [areas $block] cells
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set added 0.0
    for {set index 900000} {$added < 0.04 * $cells} {incr index} {
        odb::dbInst_create $block $buffer hold$index
        set added [expr {$added + [master_area $buffer]}]
    }
}

lassign [areas $block] cells hold count
set share [expr {100.0 * $hold / $cells}]
say [format "%s %s: %d hold buffers of %.1f um2 in %.1f um2 of cells, %.2f%% (limit under %.0f%%)" $level $name $count $hold $cells $share $limit]
write_rows $checks_dir/hold/$level.tsv {level database hold_buffers hold_um2 cells_um2 hold_pct} \
    [list [list $level $name $count [format %.1f $hold] [format %.1f $cells] [format %.2f $share]]]
if {$share >= $limit} { check_fail [format "hold buffers are %.2f%% of the cell area of %s, not under %.0f%%" $share $level $limit] }
say "hold_buffers: PASS"
