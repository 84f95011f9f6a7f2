set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $spare_reach]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# logic cells, without taps, fillers and macros
proc logic_cell {master} {
    return [expr {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

proc cluster_name {number kind index} { return [format "spare_c%02d_%s_%d" $number $kind $index] }

# standard-cell area
# each row less the macros and hard blockages over it, in pieces of at least two microns
proc row_spans {} {
    set block [ord::get_db_block]
    set holes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach hole $holes {
            lassign $hole left bottom right top
            if {$bottom >= [$box yMax] || $top <= [$box yMin]} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece start end
                if {$right <= $start || $left >= $end} {
                    lappend cut $piece
                    continue
                }
                if {$left > $start} { lappend cut [list $start $left] }
                if {$right < $end} { lappend cut [list $right $end] }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lassign $piece start end
            if {$end - $start < [ord::microns_to_dbu 2.0]} continue
            dict lappend spans [$box yMin] [list $start $end [$box yMax] [$row getOrient] [$box xMin]]
        }
    }
    return $spans
}
set spans [row_spans]
set row_bottoms [lsort -integer [dict keys $spans]]

# the nearest spot on a row to a point: x, y at the row's middle, orientation, row origin, distance,
# row bottom and the ends of the row's piece. a distance of zero means the point is on the
# standard-cell area.
proc nearest_spot {x y} {
    global spans row_bottoms
    set best {}
    set best_distance 1e12
    foreach bottom $row_bottoms {
        set row [dict get $spans $bottom]
        set top [lindex $row 0 2]
        set rise [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
        if {$rise >= $best_distance} continue
        foreach span $row {
            lassign $span left right top orient origin
            set spot [expr {min(max($x, $left), $right)}]
            set distance [expr {abs($spot - $x) + $rise}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $spot [expr {($bottom + $top) / 2}] $orient $origin $best_distance $bottom $left $right]
            }
        }
    }
    return $best
}

proc on_rows {x y} {
    global spans row_bottoms
    set bottom [lindex $row_bottoms [lsearch -integer -bisect $row_bottoms $y]]
    if {$bottom eq ""} { return 0 }
    foreach span [dict get $spans $bottom] {
        lassign $span left right top
        if {$x >= $left && $x <= $right && $y <= $top} { return 1 }
    }
    return 0
}

# cells in reach
# a cell that global placement left over a macro counts at the nearest row spot, where legalization
# will put it. cells are kept in buckets of the reach, so that a point looks at its own bucket and the
# eight around it.
proc index_cells {} {
    global reach cells buckets covered
    set cells {}
    set buckets {}
    set covered {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![logic_cell [$inst getMaster]]} continue
        lassign [centre $inst] x y
        if {![on_rows $x $y]} { lassign [nearest_spot $x $y] x y }
        dict lappend buckets "[expr {$x / $reach}],[expr {$y / $reach}]" [llength $cells]
        lappend cells [list $x $y]
    }
    foreach point [open_area_points] {
        lassign $point x y
        dict lappend buckets "[expr {$x / $reach}],[expr {$y / $reach}]" [llength $cells]
        lappend cells $point
    }
}

# rows covered in full
# rows below spare_cover_below stand for the cells that the tree, repair and the scan hops will put
# there later, so points along them, every micron on every other row, count as cells.
proc open_area_points {} {
    global spans row_bottoms spare_cover_below
    if {![info exists spare_cover_below] || $spare_cover_below <= 0} { return {} }
    set core [[ord::get_db_block] getCoreArea]
    set limit [expr {[$core yMin] + [ord::microns_to_dbu $spare_cover_below]}]
    set step [ord::microns_to_dbu 1.0]
    set points {}
    set index 0
    foreach bottom $row_bottoms {
        if {$bottom >= $limit} break
        if {[incr index] % 2} continue
        foreach span [dict get $spans $bottom] {
            lassign $span left right top
            set y [expr {($bottom + $top) / 2}]
            for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} { lappend points [list $x $y] }
        }
    }
    return $points
}

proc in_reach {x y} {
    global reach cells buckets
    set found {}
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $buckets $key]} continue
            foreach index [dict get $buckets $key] {
                lassign [lindex $cells $index] cell_x cell_y
                if {abs($cell_x - $x) + abs($cell_y - $y) <= $reach} { lappend found $index }
            }
        }
    }
    return $found
}

proc cover {point} {
    foreach index [in_reach {*}$point] { dict set ::covered $index 1 }
}

proc keep_point {point} {
    lappend ::points $point
    cover $point
}

# the candidate that reaches most cells not yet reached is kept, then the next, while any reaches one;
# of equal candidates the first is taken
proc take_needed {candidates} {
    set reached [lmap point $candidates { in_reach {*}$point }]
    while {[llength $candidates]} {
        set best -1
        set best_count 0
        set index 0
        foreach indices $reached {
            set count 0
            foreach cell $indices {
                if {![dict exists $::covered $cell]} { incr count }
            }
            if {$count > $best_count} {
                set best $index
                set best_count $count
            }
            incr index
        }
        if {$best < 0} break
        keep_point [lindex $candidates $best]
        set candidates [lreplace $candidates $best $best]
        set reached [lreplace $reached $best $best]
    }
}

# points on the nearest rows for the cells that no point reaches yet
proc take_left_out {} {
    set left_out {}
    for {set index 0} {$index < [llength $::cells]} {incr index} {
        if {![dict exists $::covered $index]} { lappend left_out [lrange [nearest_spot {*}[lindex $::cells $index]] 0 1] }
    }
    take_needed $left_out
    set missed [expr {[llength $::cells] - [dict size $::covered]}]
    if {$missed} { error "spares: $missed cells are out of reach of any spot on the rows" }
}

# nets the spares join
# global placement has buffered the scan enable already, so a spare flop takes the enable net of the
# nearest scan flop. clusters in reach of spare_second_clock_registers registers of the second clock
# also hold a flop on it.
proc spare_nets {} {
    global spare_clock spare_second_clock spare_mix scan_flops second_clock_registers clock_nets core_flops flop_master
    set block [ord::get_db_block]
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
        lappend scan_flops [list {*}[centre $inst] [[$inst findITerm SE] getNet]]
    }
    if {![llength $scan_flops]} { error "spares: no scan flops" }
    set clock_nets [list [[$block findBTerm $spare_clock] getNet]]
    set second_clock_registers {}
    if {[llength $spare_second_clock]} {
        lassign $spare_second_clock clock port
        lappend clock_nets [[$block findBTerm $port] getNet]
        set second_clock_registers [lmap cell [all_registers -clock $clock -cells] { centre [$block findInst [odb_name $cell]] }]
    }
    set core_flops 0
    foreach {kinds masters count} $spare_mix {
        if {$kinds ne "dff"} continue
        incr core_flops $count
        set flop_master $masters
    }
}

proc nearest_enable {x y} {
    set best_distance 1e12
    foreach flop $::scan_flops {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

proc holds_second_flop {x y} {
    global second_clock_registers spare_second_clock_registers reach
    if {![llength $second_clock_registers]} { return 0 }
    set count 0
    foreach register $second_clock_registers {
        if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= $reach} { incr count }
    }
    return [expr {$count >= $spare_second_clock_registers}]
}

# placement in a cluster
# cells are laid in a near square block of rows around the point, each on the nearest row spot and site.
proc place_cluster {insts x y} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set row_height [expr {[[$row getBBox] yMax] - [[$row getBBox] yMin]}]
    set site [[$row getSite] getWidth]
    set total 0
    foreach inst $insts { incr total [[$inst getMaster] getWidth] }
    set lines [expr {max(1, round(sqrt($total / double($row_height))))}]
    set line_width [expr {$total / double($lines)}]
    set line 0
    set used 0
    set groups {}
    foreach inst $insts {
        if {$used >= $line_width && $line < $lines - 1} {
            incr line
            set used 0
        }
        dict lappend groups $line $inst
        incr used [[$inst getMaster] getWidth]
    }
    dict for {line group} $groups {
        set width 0
        foreach inst $group { incr width [[$inst getMaster] getWidth] }
        set left [expr {$x - $width / 2}]
        set line_y [expr {round($y + ($line - ([dict size $groups] - 1) / 2.0) * $row_height)}]
        foreach inst $group {
            set cell_width [[$inst getMaster] getWidth]
            lassign [nearest_spot [expr {$left + $cell_width / 2}] $line_y] spot middle orient origin distance bottom
            $inst setOrient $orient
            $inst setLocation [expr {$origin + (($spot - $cell_width / 2 - $origin) / $site) * $site}] $bottom
            $inst setPlacementStatus PLACED
            incr left $cell_width
        }
    }
}

# the region whose box holds a point, or NULL
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $region }
        }
    }
    return NULL
}

# one cluster, with the number of its cells as result
# where a mix entry names two kinds, clusters take them in turn, as they do the ties. combinational
# spares have every input on the cluster's tie and no load, and are dont_touch like the tie and its
# net. spare flops stay free, since the tree builder stops at a dont_touch flop. their scan input is
# left open for the stitcher, which could not take it off the dont_touch tie net.
proc add_cluster {number x y} {
    global spare_mix spare_ties clock_nets core_flops flop_master
    set db [ord::get_db]
    set block [ord::get_db_block]
    set tie_master [lindex $spare_ties [expr {$number % [llength $spare_ties]}]]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] [cluster_name $number tie 0]]
    set tie_net [odb::dbNet_create $block [format "spare_c%02d_tie_net" $number]]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
    }
    set insts [list $tie]
    set untouched [list $tie]

    set mix $spare_mix
    if {[holds_second_flop $x $y]} { lappend mix dff $flop_master 1 }
    set counts {}
    set flops 0
    set scan_enable [nearest_enable $x $y]
    foreach {kinds masters count} $mix {
        set kind [lindex $kinds [expr {$number % [llength $kinds]}]]
        set master [lindex $masters [expr {$number % [llength $masters]}]]
        for {set copy 0} {$copy < $count} {incr copy} {
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set name [cluster_name $number $kind $index]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend insts $inst
            if {$kind eq "dff"} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect [lindex $clock_nets [expr {$flops < $core_flops ? 0 : 1}]]
                [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
                incr flops
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            lappend untouched $inst
        }
    }
    foreach inst $untouched { $inst setDoNotTouch 1 }
    $tie_net setDoNotTouch 1
    place_cluster $insts $x $y

    # a cluster in a port band joins its region, since the legalizer keeps other cells out of it
    set region [region_at $x $y]
    if {$region ne "NULL"} {
        foreach inst $insts { $region addInst $inst }
    }
    return [llength $insts]
}

# cluster points
# anchors are kept, and grid points on the rows too where spare_keep_grid is set. grid points on a
# macro or slice move to the nearest row. the grid points left are then taken as needed, those on the
# rows first, and a cell still out of reach gets a cluster on the nearest row. the grid runs through
# spare_origin, and every other row is shifted by half a pitch where spare_stagger is set.
index_cells
set points {}
foreach anchor $spare_anchors {
    lassign $anchor x y
    keep_point [lrange [nearest_spot [expr {[$core xMin] + [ord::microns_to_dbu $x]}] [expr {[$core yMin] + [ord::microns_to_dbu $y]}]] 0 1]
}

lassign $spare_pitch pitch_x pitch_y
lassign $spare_origin origin_x origin_y
set pitch_x [ord::microns_to_dbu $pitch_x]
set pitch_y [ord::microns_to_dbu $pitch_y]
set origin_x [expr {[$core xMin] + [ord::microns_to_dbu $origin_x]}]
set origin_y [expr {[$core yMin] + [ord::microns_to_dbu $origin_y]}]
set on_grid {}
set moved {}
for {set row [expr {-(($origin_y - [$core yMin]) / $pitch_y)}]} {$origin_y + $row * $pitch_y <= [$core yMax]} {incr row} {
    set y [expr {$origin_y + $row * $pitch_y}]
    set first_x [expr {$origin_x + ($spare_stagger && $row % 2 ? $pitch_x / 2 : 0)}]
    set first_x [expr {$first_x - (($first_x - [$core xMin]) / $pitch_x) * $pitch_x}]
    for {set x $first_x} {$x <= [$core xMax]} {incr x $pitch_x} {
        lassign [nearest_spot $x $y] spot_x spot_y orient origin distance
        if {$distance > 0} {
            lappend moved [list $spot_x $spot_y]
        } elseif {$spare_keep_grid} {
            keep_point [list $x $y]
        } else {
            lappend on_grid [list $x $y]
        }
    }
}
take_needed [concat $on_grid $moved]
set grid_points [llength $points]
take_left_out
if {[llength $points] > 100} { error "spares: [llength $points] clusters do not fit two-digit names" }

# cluster numbers run from south to north in bands of the grid's row pitch, west to east in a band
set keyed [lmap point $points { list [expr {([lindex $point 1] - [$core yMin] + $pitch_y / 2) / $pitch_y}] [lindex $point 0] $point }]
set points [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

spare_nets
set spare_cells 0
set second_flops 0
set number 0
foreach point $points {
    incr spare_cells [add_cluster $number {*}$point]
    incr second_flops [holds_second_flop {*}$point]
    incr number
}
puts [format "spares: %d cells in %d clusters (%d anchored, %d on grid points, %d for cells out of reach), %d with a second flop" \
    $spare_cells $number [llength $spare_anchors] [expr {$grid_points - [llength $spare_anchors]}] \
    [expr {[llength $points] - $grid_points}] $second_flops]

# clusters as placed, by number: the mean of their cells' centres and their cells
proc placed_clusters {} {
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_c(\d\d)_([a-z0-9]+)_(\d+)$} [$inst getName] -> number kind index]} {
            dict lappend clusters $number [list $kind $inst]
        }
    }
    set placed {}
    foreach number [lsort [dict keys $clusters]] {
        set members [dict get $clusters $number]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign [centre [lindex $member 1]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set placed $number [list [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}] $members]
    }
    return $placed
}

# clusters for cells that repair put out of reach
# repair puts buffers in the channels and corners that global placement left empty. on the legal
# placement, cells more than halfway from spare_reach to spare_bound away from every cluster get
# clusters of their own, numbered on from the last, while the few that legalization moves just past
# spare_reach stay as they are. the result is the number of clusters added, which the caller legalizes.
proc reach_far_cells {} {
    set ::reach [ord::microns_to_dbu [expr {($::spare_reach + $::spare_bound) / 2}]]
    index_cells
    set clusters [placed_clusters]
    set ::points {}
    dict for {number cluster} $clusters { keep_point [lrange $cluster 0 1] }
    set before [llength $::points]
    take_left_out
    set added [lrange $::points $before end]
    if {![llength $added]} { return 0 }

    spare_nets
    set number [expr {[scan [lindex [dict keys $clusters] end] %d] + 1}]
    if {$number + [llength $added] > 100} { error "spares: [expr {$number + [llength $added]}] clusters do not fit two-digit names" }
    set spare_cells 0
    foreach point $added {
        incr spare_cells [add_cluster $number {*}$point]
        incr number
    }
    puts "spares: $spare_cells cells in [llength $added] clusters for cells that repair put out of reach"
    return [llength $added]
}

# check on the legal placement
# every cluster holds the full mix with its inputs tied and its outputs open, its position is the mean
# of its cells' centres, and every logic cell lies within spare_bound of a cluster.
proc check_spares {} {
    global spare_mix spare_bound spare_share_placed spare_clock spare_second_clock
    set block [ord::get_db_block]
    set clusters [placed_clusters]
    if {![dict size $clusters]} { error "spares: none placed" }
    set problems {}
    set clock_nets [list [[$block findBTerm $spare_clock] getNet]]
    if {[llength $spare_second_clock]} { lappend clock_nets [[$block findBTerm [lindex $spare_second_clock 1]] getNet] }

    set spares 0
    dict for {number cluster} $clusters {
        set members [lindex $cluster 2]
        incr spares [llength $members]
        set counts {}
        set tie_net [$block findNet spare_c${number}_tie_net]
        foreach member $members {
            lassign $member kind inst
            dict incr counts $kind
            set name [$inst getName]
            if {$kind eq "tie"} continue
            if {$kind eq "dff"} {
                if {[$inst isDoNotTouch]} { lappend problems "$name is dont_touch" }
                if {[[$inst findITerm D] getNet] ne $tie_net} { lappend problems "$name/D is not tied" }
                if {[[$inst findITerm CLK] getNet] ni $clock_nets} { lappend problems "$name/CLK is not on a port clock" }
                continue
            }
            if {![$inst isDoNotTouch]} { lappend problems "$name is not dont_touch" }
            foreach iterm [$inst getITerms] {
                set pin "$name/[[$iterm getMTerm] getName]"
                if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} { lappend problems "$pin is not tied" }
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend problems "$pin is connected" }
            }
        }
        foreach {kinds masters count} [concat $spare_mix {tie - 1}] {
            set found [tcl::mathop::+ 0 {*}[lmap kind $kinds { expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0} }]]
            if {$found < $count} { lappend problems "cluster $number lacks a [join $kinds { or }]" }
        }
    }

    set placed 0
    set worst 0
    set worst_cell ""
    set worst_cluster ""
    foreach inst [$block getInsts] {
        if {![logic_cell [$inst getMaster]]} continue
        incr placed
        lassign [centre $inst] x y
        set nearest 1e12
        dict for {number cluster} $clusters {
            set distance [expr {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_cluster $number
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
            set worst_cluster $nearest_cluster
        }
    }
    set worst [expr {$worst / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set share [expr {100.0 * $spares / $placed}]
    puts [format "spares: %d cells in %d clusters, %.2f%% of %d placed cells, farthest cell %s at %.1f um from cluster %s" \
        $spares [dict size $clusters] $share $placed $worst_cell $worst $worst_cluster]
    if {$worst > $spare_bound} { lappend problems [format "%s is %.1f um from the nearest cluster" $worst_cell $worst] }
    lassign $spare_share_placed low high
    if {$share < $low || $share > $high} { lappend problems [format "spares are %.2f%% of the cells" $share] }
    if {[llength $problems]} { error "spares: [llength $problems] problems, such as [join [lrange $problems 0 4] {; }]" }
}
