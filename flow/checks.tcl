
proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

proc macro_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend insts $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# utilization: cells, taps and macros over the core
proc check_utilization {} {
    global utilization_limits
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
    puts [format "utilization %.3f, limits %s" $utilization $utilization_limits]
    lassign $utilization_limits low high
    if {$utilization < $low || $utilization > $high} {
        return [list [format "utilization %.3f is outside %s" $utilization $utilization_limits]]
    }
    return {}
}

# keep-outs: no row within a macro's halo, and on a legal placement no standard cell
proc check_keepouts {legal} {
    global macro_halo_x macro_halo_y
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    set problems {}
    set zones {}
    foreach macro [macro_insts] {
        set box [$macro getBBox]
        lappend zones [list [$macro getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach zone $zones {
            lassign $zone name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend problems "row [$row getName] enters the keep-out of $name"
            }
        }
    }
    foreach inst [expr {$legal ? [$block getInsts] : {}}] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend problems "[$inst getName] stands in the keep-out of $name"
            }
        }
    }
    return $problems
}

# macros: orientation, inside the core, on the grid, placed and apart
proc check_macros {} {
    global macro_orientations macro_grid
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set problems {}
    set boxes {}
    dict for {master orientations} $macro_orientations {
        set insts [lmap inst [macro_insts] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
        if {[llength $insts] != [llength $orientations]} {
            lappend problems "$master: [llength $insts] instances, [llength $orientations] expected"
            continue
        }
        lassign [dict get $macro_grid $master] grid_x grid_y
        foreach inst $insts orientation $orientations {
            set name [$inst getName]
            set box [$inst getBBox]
            if {[$inst getOrient] ne $orientation} { lappend problems "$name is [$inst getOrient], not $orientation" }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend problems "$name is [$inst getPlacementStatus], not fixed" }
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                lappend problems "$name lies outside the core"
            }
            if {[$box xMin] % round($grid_x * $dbu) || [$box yMin] % round($grid_y * $dbu)} {
                lappend problems "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the $grid_x x $grid_y um grid"
            }
            foreach other $boxes {
                lassign $other other_name x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend problems "$name overlaps $other_name"
                }
            }
            lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # channels between neighbouring slices
    if {[info exists ::max_channel]} {
        set slices [lsort -integer -index 1 [lmap inst [macro_insts] {
            expr {[[$inst getMaster] getName] eq "tseq_slice" ? [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}
        }]]
        foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
            set channel [microns [expr {[lindex $right 1] - [lindex $left 2]}]]
            if {$channel > $::max_channel} { lappend problems "the channel between [lindex $left 0] and [lindex $right 0] is $channel um" }
        }
    }
    return $problems
}

# pins: each port on its edge, in its order
proc pin_box {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { return {} }
    set pins [$term getBPins]
    if {![llength $pins]} { return {} }
    set box [[lindex $pins 0] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge {name} {
    set die [[ord::get_db_block] getDieArea]
    set box [pin_box $name]
    if {![llength $box]} { return none }
    lassign $box x0 y0 x1 y1
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    return inside
}

proc check_order {names axis edge} {
    set problems {}
    set last ""
    foreach name $names {
        if {[pin_edge $name] ne $edge} {
            lappend problems "$name is on the [pin_edge $name] edge, not $edge"
            continue
        }
        lassign [pin_box $name] x0 y0 x1 y1
        set at [expr {$axis eq "x" ? $x0 : -$y0}]
        if {$last ne "" && $at <= [lindex $last 1]} { lappend problems "$name is out of order after [lindex $last 0]" }
        set last [list $name $at]
    }
    return $problems
}

proc check_pins {} {
    global level
    set block [ord::get_db_block]
    set problems {}
    if {$level eq "tseq_slice"} {
        lappend problems {*}[check_order [south_pins] x south]
        lappend problems {*}[check_order [north_pins] x north]
        return $problems
    }
    lappend problems {*}[check_order [west_pins] y west]
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND} || [string match pe* $name] || $name in [west_pins]} continue
        if {[pin_edge $name] ne "north"} { lappend problems "$name is on the [pin_edge $name] edge, not north" }
    }
    # every pe pin straight under its slice's pin
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] ne "tseq_slice"} continue
        regexp {(\d+)$} [$inst getName] -> index
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match pe_* $name]} continue
            set port "pe$index[string range $name 2 end]"
            set box [$iterm getBBox]
            lassign [pin_box $port] x0 y0 x1 y1
            if {[pin_edge $port] ne "south"} { lappend problems "$port is on the [pin_edge $port] edge, not south"; continue }
            if {$x0 + $x1 != [$box xMin] + [$box xMax]} { lappend problems "$port is not under [$inst getName]/$name" }
        }
    }
    return $problems
}

# scan: every flop that stays on a chain is a scan flop, and the chains once stitched
proc kept_flops {} {
    set kept {}
    if {[llength [get_clocks -quiet tck]]} {
        foreach cell [all_registers -clock tck -cells] { dict set kept [odb_name $cell] 1 }
        foreach pin [get_fanout -from [all_registers -clock tck -output_pins] -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            dict set kept [odb_name [get_cells -of_objects $pin]] 1
        }
    }
    return $kept
}

proc check_scan {} {
    set kept [kept_flops]
    set plain {}
    set scan 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFF[HL]QNx[123]_} $master] && ![dict exists $kept [$inst getName]]} { lappend plain [$inst getName] }
        if {[regexp {^SDF[HL]x} $master]} { incr scan }
    }
    puts "scan: $scan scan flops, [llength $plain] plain flops to swap, [dict size $kept] kept off the chains"
    set problems {}
    if {[llength $plain]} { lappend problems "[llength $plain] flops are not scan flops, such as [lindex $plain 0]" }
    if {!$scan} { lappend problems "the design has no scan flop" }

    # a chain is stitched once its scan input reaches a scan flop's SI pin
    set inputs [get_ports scan_in_i*]
    set chains 0
    foreach port $inputs {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            if {[get_property $pin lib_pin_name] ne "SI"} continue
            incr chains
            break
        }
    }
    if {!$chains} {
        puts "scan: not stitched yet, so the swap count stands for the chains"
        return $problems
    }
    puts "scan: $chains of [llength $inputs] chains stitched"
    if {$chains != [llength $inputs]} { lappend problems "[expr {[llength $inputs] - $chains}] scan inputs start no chain" }
    foreach port [get_ports scan_out_o*] {
        set starts [get_fanin -to $port -startpoints_only -flat]
        if {![llength [lmap pin $starts { expr {[get_property $pin is_port] ? [continue] : $pin} }]]} {
            lappend problems "[get_full_name $port] ends no chain"
        }
    }
    return $problems
}

# routing layers: the settings, the pins and the grid against the specification's limits
proc limit_layer {key} {
    global level
    set channel [open signoff/$level.limits.toml]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$key\\s*=\\s*\"(M\\d+)\"" $text -> layer]} { error "signoff/$level.limits.toml has no $key" }
    return $layer
}

proc layer_level {name} { return [[[ord::get_db_tech] findLayer $name] getRoutingLevel] }

proc check_layers {} {
    global signal_layers clock_layers top_routing_layer
    set signal_limit [layer_level [limit_layer top_layer]]
    set supply_limit [limit_layer top_supply_layer]
    set problems {}
    foreach {label layer} [list "signal layers" [lindex [split $signal_layers -] end] \
            "clock layers" [lindex [split $clock_layers -] end] "top routing layer" $top_routing_layer] {
        if {[layer_level $layer] > $signal_limit} { lappend problems "$label reach $layer, above [limit_layer top_layer]" }
    }
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set limit [expr {[$term getSigType] in {POWER GROUND} ? [layer_level $supply_limit] : $signal_limit}]
                if {[layer_level $layer] > $limit} { lappend problems "pin [$term getName] is on $layer" }
            }
        }
    }
    set highest 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    if {$highest != [layer_level $supply_limit]} {
        lappend problems "the grid ends on routing level $highest, not on $supply_limit"
    }
    return $problems
}
