source flow/common.tcl
set start $::env(START_DB)
set difference $::env(DIFFERENCE)
open_stage $start 1 {slow fast} 1
if {[llength $repair_dont_use]} { set_dont_use $repair_dont_use }
file mkdir $build/reports

set db [ord::get_db]
set block [ord::get_db_block]
source flow/eco_common.tcl

proc inverted_output {pattern} { return [[[flop $pattern] findITerm QN] getNet] }

# the difference netlist, as synthesis wrote it
# each cell is a list of master, name and pin-net pairs.
proc read_difference {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cells {}
    foreach statement [split [string map {");" \x01} $text] \x01] {
        if {![regexp {(\w+_ASAP7_75t_[RL])\s+(\S+)\s*\((.*)$} $statement -> master name pins]} continue
        set connections {}
        foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
            lappend connections $pin [string trim $net]
        }
        lappend cells [list $master [string trimleft $name \\] $connections]
    }
    return $cells
}
set cells [read_difference $difference]
puts "eco: [llength $cells] cells in the difference"

# the difference's ports on the 1.0 nets
# the 1.0 flops have only inverted outputs, which the difference takes as they are.
set port_nets [dict create \
    state_n_i\[0\] [inverted_output {u_back.u_pointer.state[0]}] \
    state_n_i\[1\] [inverted_output {u_back.u_pointer.state[1]}] \
    locked_n_i [inverted_output u_back.u_match.locked_o] \
    clear_counts_n_i [inverted_output u_regs.clear_counts_o] \
    request_n_i [inverted_output u_regs.request] \
    request_write_n_i [inverted_output u_regs.request_write]]
for {set bit 0} {$bit < 6} {incr bit} {
    dict set port_nets request_addr_n_i\[$bit\] [inverted_output "u_regs.request_addr\[$bit\]"]
}

# read data: the new word joins ahead of each D pin
set data_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    set register [flop "u_regs.cfg_rdata_o\[$bit\]"]
    set pin [$register findITerm D]
    dict set port_nets rdata_d_i\[$bit\] [$pin getNet]
    dict set data_pins rdata_d_o\[$bit\] $pin
}

dict for {port net} $port_nets { touch $net }

record_cells
remove_fillers
set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -start_incremental

# the new cells and nets
# registers take the patched RTL's hierarchy, the other cells and nets an eco prefix.
set new_cells {}

# taps: each 1.0 net that the difference reads feeds it through one buffer beside the net's driver, so that
# the 1.0 net gains one load and no wire, since some of them lie on the slice's critical paths
set taps {}
proc tap {net name {master BUFx2_ASAP7_75t_R}} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] eco_tap_$name]
    $buffer setLocation {*}[location [[driver_of $net] getInst]]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block eco_net_tap_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    touch $net
    lappend ::taps $buffer
    return $output
}
foreach port [dict keys $port_nets] {
    if {[string match rdata_d_i* $port]} continue
    dict set port_nets $port [tap [dict get $port_nets $port] [regsub -all {[^a-z0-9]+} $port _]]
}
set new_nets {}
proc eco_net {name} {
    if {[dict exists $::port_nets $name]} { return [dict get $::port_nets $name] }
    if {[dict exists $::new_nets $name]} { return [dict get $::new_nets $name] }
    set net [odb::dbNet_create $::block eco_net[string map {_ ""} $name]]
    dict set ::new_nets $name $net
    return $net
}
set flops {}
set deferred {}
foreach cell $cells {
    lassign $cell master name connections
    set flop [regexp {^DFFHQNx([123])_ASAP7_75t_(.)$} $master -> drive flavour]
    if {$flop} {
        set master SDFHx${drive}_ASAP7_75t_$flavour
        set name u_back.[string map {[ \\[ ] \\]} $name]
    } else {
        set name eco[string map {_ ""} $name]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name of $master" }
    lappend new_cells $inst
    if {$flop} { lappend flops $inst }
    foreach {pin net} $connections {
        if {$net eq "clk" || $net eq "rst_n"} {
            dict lappend deferred $net [$inst findITerm $pin]
        } elseif {[dict exists $data_pins $net]} {
            set data_pin [dict get $data_pins $net]
            $data_pin disconnect
            set output [eco_net $net]
            [$inst findITerm $pin] connect $output
            $data_pin connect $output
        } else {
            [$inst findITerm $pin] connect [eco_net $net]
        }
    }
}
puts "eco: [llength $new_cells] cells added, [llength $flops] of them scan flops"

# first places
# each new cell starts at the mean of the 1.0 pins it reaches, and cells that reach only new cells at the
# mean of their neighbours, so that the legalizer finds free sites beside the logic they serve.
proc anchor_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[string match eco_net* [$net getName]] || [dict exists $::port_nets [$net getName]]} {
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [lsearch -exact $::new_cells $peer] >= 0} continue
                lappend points [location $peer]
            }
        }
    }
    return $points
}
set anchored {}
foreach inst $new_cells { dict set anchored [$inst getName] [anchor_points $inst] }
set all_points [concat {*}[dict values $anchored]]
proc mean {points} {
    set x 0
    set y 0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set centre [mean $all_points]
foreach inst $new_cells {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set points [dict get $anchored [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match eco_net* [$net getName]]} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { lappend points [location [$other getInst]] }
            }
        }
        $inst setLocation {*}[mean $points]
    }
}

# clock, reset and scan enable of each new flop from its neighbours
# a flop takes the clock leaf and the scan enable of the nearest 1.0 register on the ungated clock. a leaf
# takes at most two new flops, so that no leaf is slowed enough to move the 1.0 registers' hold.
proc gated {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 40} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 1 }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 1 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}
set leaf_limit 2
set registers {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![info exists leaf_gated([$clock getName])]} { set leaf_gated([$clock getName]) [gated $clock] }
    if {!$leaf_gated([$clock getName])} { lappend registers [list [location $inst] $inst] }
}
proc nearest {at candidates} {
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        set d [distance $at [lindex $candidate 0]]
        if {$d < $best_distance} { set best_distance $d; set best [lindex $candidate 1] }
    }
    return $best
}
set leaf_loads {}
foreach iterm [dict get $deferred clk] {
    set inst [$iterm getInst]
    set free [lmap candidate $registers {
        set leaf [[[lindex $candidate 1] findITerm CLK] getNet]
        expr {[dict exists $leaf_loads [$leaf getName]] && [dict get $leaf_loads [$leaf getName]] >= $leaf_limit ? [continue] : $candidate}
    }]
    set neighbour [nearest [location $inst] $free]
    dict incr leaf_loads [[[$neighbour findITerm CLK] getNet] getName]
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# reset: the slice registers its reset port once before it fans out, so the new flops take that register's
# inverted output through an inverting tap
set reset_tap [tap [inverted_output reset_n] reset INVx2_ASAP7_75t_R]
foreach iterm [dict get $deferred rst_n] { $iterm connect $reset_tap }

# scan: the new flops dealt to the eight segments by count, west to east, and each put between the two
# neighbouring flops of its segment where it adds the least wire
source flow/chain_trace.tcl
set chains {}
foreach port [scan_inputs] {
    set elements [trace_chain $port]
    set links {}
    for {set index 0} {$index < [llength $elements] - 1} {incr index} {
        lassign [lindex $elements $index] kind from
        lassign [lindex $elements $index+1] next_kind to
        if {$kind ne "flop" || $next_kind ne "flop"} continue
        lappend links [list $from $to]
    }
    set xs [lmap element $elements { expr {[lindex $element 0] eq "flop" ? [lindex [location [lindex $element 1]] 0] : [continue]} }]
    lappend chains [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] $port $links]
}
if {[llength $chains] != $scan_segments} { error "eco: [llength $chains] chains, not $scan_segments" }
set chains [lsort -integer -index 0 $chains]
set ordered [lmap flop $flops { list [lindex [location $flop] 0] $flop }]
set ordered [lmap item [lsort -integer -index 0 $ordered] { lindex $item 1 }]
set count [llength $ordered]
for {set rank 0} {$rank < $scan_segments} {incr rank} {
    lassign [lindex $chains $rank] middle port links
    set first [expr {$rank * $count / $scan_segments}]
    set last [expr {($rank + 1) * $count / $scan_segments - 1}]
    foreach flop [lrange $ordered $first $last] {
        set at [location $flop]
        set best -1
        set best_cost 1e18
        for {set index 0} {$index < [llength $links]} {incr index} {
            lassign [lindex $links $index] from to
            set cost [expr {[distance [location $from] $at] + [distance $at [location $to]] - [distance [location $from] [location $to]]}]
            if {$cost < $best_cost} { set best_cost $cost; set best $index }
        }
        lassign [lindex $links $best] from to
        set sink [$to findITerm SI]
        set net [$sink getNet]
        set output [[$flop findITerm QN] getNet]
        $sink disconnect
        $sink connect $output
        [$flop findITerm SI] connect $net
        touch $net
        touch $output
        set links [lreplace $links $best $best [list $from $flop] [list $flop $to]]
    }
    puts "eco: $port takes [expr {$last - $first + 1}] flops"
}

puts "eco: [dict size $leaf_loads] clock leaves take new flops, [llength $taps] taps on 1.0 nets"
complete_eco [concat $new_cells $taps]
