# steps of a metal-only change on a signed-off level: spares and revision cells rewired, no cell touched

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# base check
# the change is drawn for the base that was signed off, so a rebuilt base must equal it: its GDS, and every
# instance's master, place and orientation.
proc instance_digest {file} {
    set lines {}
    foreach inst [$::block getInsts] {
        lassign [$inst getLocation] x y
        lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    set channel [open $file w]
    puts $channel [join [lsort $lines] \n]
    close $channel
    return [list [llength $lines] [lindex [exec sha256sum $file] 0]]
}

proc check_base {digest_file gds} {
    set expected {}
    foreach line [split [read [set channel [open $digest_file]]][close $channel] \n] {
        if {[regexp {^(\w+)\s+(\S+)$} $line -> key value]} { dict set expected $key $value }
    }
    foreach key {gds_sha256 instances instance_sha256} {
        if {![dict exists $expected $key]} { error "base: $digest_file gives no $key" }
    }
    set found [dict create gds_sha256 [lindex [exec sha256sum $gds] 0]]
    lassign [instance_digest $::build/reports/base_instances.txt] count sum
    dict set found instances $count
    dict set found instance_sha256 $sum
    set differ {}
    foreach key {gds_sha256 instances instance_sha256} {
        if {[dict get $found $key] ne [dict get $expected $key]} {
            lappend differ "$key [dict get $found $key], signed off [dict get $expected $key]"
        }
    }
    if {[llength $differ]} { error "base: the rebuilt 1.2 is not the signed-off base: [join $differ {; }]" }
    puts "base: $gds and [dict get $found instances] instances match $digest_file"
}

# spares
proc tie_net {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} { return [$iterm getNet] }
    }
    return NULL
}

# a spare gate is free while each of its data inputs is tied and its output drives nothing
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
            set net [$iterm getNet]
            if {$net eq "NULL"} { return 0 }
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { return 0 }
        }
    }
    return [expr {![dict exists $::used [$inst getName]]}]
}

# the nearest free spare of a kind to a point in microns, on a clock if given
set used {}
proc take_spare {kind x y function {clock ""}} {
    set best {}
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_c\\d\\d_${kind}_\\d+\$" [$inst getName]]} continue
        if {![spare_free $inst]} continue
        if {$clock ne ""} {
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL" || [clock_root $net] ne $clock} continue
        }
        lassign [location $inst] sx sy
        set far [expr {abs($sx / double($::dbu) - $x) + abs($sy / double($::dbu) - $y)}]
        if {![llength $best] || $far < [lindex $best 0]} { set best [list $far $inst] }
    }
    if {![llength $best]} { error "spares: no free $kind [expr {$clock ne {} ? "on $clock " : ""}]left" }
    lassign $best far inst
    dict set ::used [$inst getName] [list $kind $function]
    puts [format "spares: %s takes %s, %.1f um from its loads" $function [$inst getName] $far]
    return $inst
}

# the clock port at the root of a clock net, through the tree's buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            return ""
        }
        set input {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input [$iterm getNet] }
        }
        if {[llength $input] != 1} { return "" }
        set net [lindex $input 0]
    }
    return ""
}

# the middle of a set of pins' cells, in microns
proc middle {insts} {
    set xs {}; set ys {}
    foreach inst $insts {
        lassign [location $inst] x y
        lappend xs [expr {$x / double($::dbu)}]
        lappend ys [expr {$y / double($::dbu)}]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# a pin moved from its net to another
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# a spare gate with its inputs on the nets given by pin, its output on a new net
# a spare stays dont_touch once wired, as it was while free
proc use_gate {inst inputs output} {
    $inst setDoNotTouch 0
    foreach {pin net} $inputs { rewire [$inst findITerm $pin] $net }
    set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[$out getNet] ne "NULL"} {
        touch [$out getNet]
        [$out getNet] setDoNotTouch 0
        $out disconnect
    }
    set net [new_net $output]
    $out connect $net
    $inst setDoNotTouch 1
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
    return $net
}

proc cell_of {name {master ""}} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    if {$master ne "" && ![string match $master [[$inst getMaster] getName]]} {
        error "eco: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

# the cells of the base as they stand, held unchanged through the change
proc record_base {} {
    set ::before {}
    foreach inst [$::block getInsts] {
        dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
}
proc base_unchanged {step} {
    set changed {}
    dict for {name state} $::before {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { lappend changed "$name removed"; continue }
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {$now ne $state} { lappend changed "$name: $state -> $now" }
    }
    if {[$::block getInsts] ne "" && [llength [$::block getInsts]] != [dict size $::before]} {
        lappend changed "[expr {[llength [$::block getInsts]] - [dict size $::before]}] cells added"
    }
    if {[llength $changed]} { error "eco: after $step, [llength $changed] changes to the base cells, such as [lindex $changed 0]" }
}

# the touched nets routed again, every other wire kept
proc route_touched {} {
    set rerouted {}
    foreach name [lsort [dict keys $::touched]] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend rerouted $name
    }
    puts "eco: [llength $rerouted] nets routed again: [join $rerouted { }]"
    return $rerouted
}

# the spares taken, for the spare list and its check
proc write_used {file} {
    set channel [open $file w]
    puts $channel "instance\tkind\tfunction"
    foreach name [lsort [dict keys $::used]] {
        lassign [dict get $::used $name] kind function
        puts $channel "$name\t$kind\t$function"
    }
    close $channel
}
