source flow/common.tcl
source flow/chain_trace.tcl
set views $::env(VIEWS_OUT)
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "13_final"}]
open_stage $build/$stage.odb 1 slow 1

set block [ord::get_db_block]
set clocks [register_clocks]
set commit [exec git rev-parse --short HEAD]

proc place {inst} {
    lassign [$inst getLocation] x y
    return [list [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient]]
}

proc tie_value {inst} { return [string match TIEHI* [[$inst getMaster] getName]] }

proc drives_logic {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { return 1 }
    }
    return 0
}

# spares by cluster and kind
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d\d)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} continue
    set cell [[$inst getMaster] getName]
    set clock [expr {[dict exists $clocks [$inst getName]] ? [dict get $clocks [$inst getName]] : "-"}]
    if {$kind eq "dff" && $clock eq "-"} { error "no clock reaches [$inst getName]" }
    set value [expr {$kind eq "tie" ? [tie_value $inst] : "-"}]
    lappend spares [list $cluster $kind $index [$inst getName] $cell {*}[place $inst] $clock $value]
}
set spares [lsort -index 0 [lsort -index 1 [lsort -integer -index 2 $spares]]]

# revision cells, the one of each pair that drives its bit first
set revisions {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp -- $::env(REVISION_PATTERN) $name -> field bit]} continue
    set role [expr {[drives_logic $inst] ? "revision" : "revision_spare"}]
    lappend revisions [list $field $bit $role $name [[$inst getMaster] getName] {*}[place $inst] [tie_value $inst]]
}
set revisions [lsort -index 0 [lsort -integer -index 1 [lsort -index 2 $revisions]]]

file mkdir $views
set channel [open $views/spares.tsv w]
puts $channel "# spare and revision cells of $level, from $stage by flow/views_spares.tcl (make views, commit $commit)"
puts $channel "# location is the cell's origin as placed, value the output of a tie cell"
puts $channel [join {instance cell kind cluster x_um y_um orientation clock bit value} \t]
foreach row $spares {
    lassign $row cluster kind index name cell x y orientation clock value
    puts $channel [join [list $name $cell $kind c$cluster $x $y $orientation $clock - $value] \t]
}
foreach row $revisions {
    lassign $row field bit role name cell x y orientation value
    puts $channel [join [list $name $cell $role - $x $y $orientation - "[string toupper $field]\[$bit\]" $value] \t]
}
close $channel
set clusters [lsort -unique [lmap row $spares { lindex $row 0 }]]
puts "views: [llength $spares] spares in [llength $clusters] clusters and [llength $revisions] revision cells in $views/spares.tsv"
