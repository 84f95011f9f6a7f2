# steps of a change made on a routed level, functional or metal-only

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the one flop of a register of the RTL, whatever suffix synthesis gave it
proc flop {register} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first "$register\$_" $name] == 0 && [regexp {^\$_\w+$} [string range $name [string length $register] end]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] flops of $register" }
    return [lindex $found 0]
}
# every net that the ECO touches is routed again
set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }

# the base cells as they stand, compared after each step: none may move, change size, turn or go
proc record_cells {} {
    set ::before {}
    foreach inst [$::block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
proc unchanged {step} {
    set changed {}
    dict for {name state} $::before {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { lappend changed "$name removed"; continue }
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {$now ne $state} { lappend changed "$name: $state -> $now" }
    }
    if {[llength $changed]} { error "eco: after $step, [llength $changed] base cells changed, such as [lindex $changed 0]" }
}

# placement, repair and routing of the new cells, which stand at their first places
proc complete_eco {new_cells} {
    # legal places for the new cells only
    # the base cells stay locked through the repair too, whose own legalizing would otherwise shift them.
    set statuses {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    check_placement -verbose
    unchanged "placement"
    foreach inst $new_cells { foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] } } }
    global_route -end_incremental

    # repair of the new logic only: every base cell and net is held, so that no base load is moved behind a
    # buffer. the new cells' inputs on base nets are only sized.
    estimate_parasitics -global_routing
    report_stage 12_eco_placed
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0} { $inst setDoNotTouch 1 }
    }
    foreach net [$::block getNets] {
        if {![string match eco_net* [$net getName]]} { $net setDoNotTouch 1 }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    dict for {name status} $statuses { [$::block findInst $name] setPlacementStatus $status }
    check_placement -verbose
    unchanged "repair"
    global_route -end_incremental
    foreach net [$::block getNets] { $net setDoNotTouch 0 }
    foreach inst [$::block getInsts] { $inst setDoNotTouch 0 }

    # wires of every net whose pins changed are routed again
    set added 0
    foreach inst [$::block getInsts] {
        if {[dict exists $statuses [$inst getName]]} continue
        incr added
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] } }
    }
    set rerouted 0
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco: $added cells added in all, $rerouted nets routed again"
    detailed_route -output_drc $::build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    global_connect
    check_supplies 0

    unchanged "detailed routing"
    save_stage 12_eco

    stage_parasitics extracted
    report_stage 12_eco
}
