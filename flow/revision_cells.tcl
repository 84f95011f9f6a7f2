# revision cells
# each revision bit has a tie of its value, which drives the bit, and a partner of the other value with its
# output open. both are held through repair, and the partner is put beside the driving tie, so that a
# metal-only change flips the bit with a short wire.
proc tie_loads {inst} {
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    return [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

set revision_pairs 0
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *u_revision.u_tie_* $name]} { incr revision_ties }
    if {![string match *u_revision.u_tie_high $name]} continue
    set high $inst
    set low [[ord::get_db_block] findInst [string range $name 0 end-4]low]
    if {$low eq "NULL"} { error "revision cells: $name has no low partner" }
    if {[tie_loads $high] + [tie_loads $low] == 0 || ([tie_loads $high] && [tie_loads $low])} {
        error "revision cells: $name and its partner do not drive exactly one bit"
    }
    set driving [expr {[tie_loads $high] ? $high : $low}]
    set partner [expr {$driving eq $high ? $low : $high}]
    $partner setLocation {*}[$driving getLocation]
    $partner setPlacementStatus PLACED
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr revision_pairs
}
puts "revision cells: $revision_pairs pairs"
if {$revision_ties != 2 * $revision_pairs} { error "revision cells: $revision_ties ties in $revision_pairs pairs" }
