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

# function of each spare and revision tie that a metal change wired in (release 1.3), by shown name
set used {}
set listing [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""}]
if {$listing} {
    set channel [open $::env(SPARE_USED)]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "instance\tkind\tfunction"} { error "$::env(SPARE_USED) does not begin with instance, kind, function" }
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq ""} continue
        lassign [split $line \t] instance kind function
        dict set used [string map {\\ ""} $instance] [list $kind $function]
    }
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

# in 1.3, what each row is used for: a spare's function from the list, and for a moved revision bit its
# value now on the tie that drives it and its value before on the partner
set uses {}
if {$listing} {
    foreach row $spares {
        set name [lindex $row 3]
        dict set uses $name [expr {[dict exists $used $name] ? [lindex [dict get $used $name] 1] : "-"}]
    }
    foreach row $revisions {
        lassign $row field bit role name cell x y orientation value
        if {![dict exists $used $name]} continue
        if {$role ne "revision"} { error "$name is in the used list but does not drive [string toupper $field]\[$bit\]" }
        dict set uses $name "now $value"
        foreach partner $revisions {
            if {[lrange $partner 0 1] eq [list $field $bit] && [lindex $partner 3] ne $name} {
                dict set uses [lindex $partner 3] "was [lindex $partner end]"
            }
        }
    }
    dict for {name item} $used {
        if {![dict exists $uses $name]} { error "$name of the used list is no spare or revision cell of $level" }
    }
    foreach row $revisions {
        if {![dict exists $uses [lindex $row 3]]} { dict set uses [lindex $row 3] - }
    }
}
proc with_use {name fields} {
    if {!$::listing} { return $fields }
    return [concat $fields [list [dict get $::uses $name]]]
}

file mkdir $views
set channel [open $views/spares.tsv w]
puts $channel "# spare and revision cells of $level, from $stage by flow/views_spares.tcl (make views, commit $commit)"
puts $channel "# location is the cell's origin as placed, value the output of a tie cell"
if {$listing} {
    puts $channel "# use is the function of a spare that the metal change wired in, as $::env(SPARE_USED) lists it,"
    puts $channel "# and for a moved revision bit its value now and before"
}
set header {instance cell kind cluster x_um y_um orientation clock bit value}
puts $channel [join [expr {$listing ? [concat $header use] : $header}] \t]
foreach row $spares {
    lassign $row cluster kind index name cell x y orientation clock value
    puts $channel [join [with_use $name [list $name $cell $kind c$cluster $x $y $orientation $clock - $value]] \t]
}
foreach row $revisions {
    lassign $row field bit role name cell x y orientation value
    puts $channel [join [with_use $name [list $name $cell $role - $x $y $orientation - "[string toupper $field]\[$bit\]" $value]] \t]
}
close $channel
set clusters [lsort -unique [lmap row $spares { lindex $row 0 }]]
puts "views: [llength $spares] spares in [llength $clusters] clusters and [llength $revisions] revision cells in $views/spares.tsv"
