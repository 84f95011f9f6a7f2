set check_name ir_results
set loads {workload bist}
set nets {VDD VSS}
set columns {level load instance net feeds logic_mw macro_mw total_mw supply_v worst_mv average_mv annotated_pct voltages}

proc read_text {path} {
    if {![file readable $path]} { check_error "$path cannot be read" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc read_table {path} {
    global columns
    set lines [split [string trim [read_text $path]] \n]
    if {[lindex $lines 0] ne [join $columns \t]} { check_error "$path has an unknown header" }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set row [split $line \t]
        if {[llength $row] != [llength $columns]} { check_error "$path: a line that cannot be read: $line" }
        set record {}
        foreach column $columns value $row { dict set record $column $value }
        lappend rows $record
    }
    return $rows
}

# the locked limits: drop share and SRAM power estimates of a level
# the limits give each SRAM's power at 900 MHz, so the estimates are scaled by 1.0 / 0.9 to the 1 GHz clock.
set sram_scale [expr {1.0 / 0.9}]
proc read_limits {path} {
    set limits {}
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> percent]} { dict set limits share $percent }
        if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro milliwatts]} {
            dict set limits sram $macro [expr {$milliwatts * $::sram_scale}]
            dict set limits given $macro $milliwatts
        }
    }
    if {![dict exists $limits share]} { check_error "$path gives no ir_drop_pct" }
    return $limits
}

if {[llength $argv] && [lindex $argv 0] eq "report"} {
    proc say {line} { puts $line }
    proc check_error {message} {
        puts "ir_results: ERROR: $message"
        exit 2
    }
} else {
    source scripts/check_common.tcl
}

# analysis of one level in the layout tool
proc analyze_level {} {
    global level platform vts slice_views loads nets columns
    set stage [check_input $::env(STAGE)]
    set output $::env(OUTPUT)
    set folder [file dirname $output]
    set limits [read_limits $::env(LIMITS)]
    set least_annotated 95.0

    # typical libraries, with the SRAMs' zero-power copies and the slice's typical view
    foreach vt $vts {
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2\[0-2\]*.lib*]] { read_liberty $library }
    }
    foreach macro [macro_cells] {
        if {$macro eq "tseq_slice"} {
            read_liberty [check_input $slice_views/tseq_slice_typical.lib]
        } else {
            read_liberty [check_input $::env(MACRO_LIBERTY)/$macro.lib]
        }
    }
    set ::clock_tree_built 1
    read_db $stage
    set_wire_values
    read_constraints "" 0
    check_mission_clocks
    set_propagated_clock [all_clocks]
    check_parasitics $::env(PARASITICS)
    set block [ord::get_db_block]

    # SRAM power from the specification's estimates; a slice's from its own level's run
    set srams {}
    set slices {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        if {$master eq "tseq_slice"} {
            lappend slices [$inst getName]
        } elseif {[dict exists $limits sram $master]} {
            dict set srams [$inst getName] [dict get $limits sram $master]
        } else {
            check_error "no power estimate for $master in $::env(LIMITS)"
        }
    }
    set slice_power {}
    if {[llength $slices]} {
        foreach row [read_table $::env(SLICE_TABLE)] {
            dict set slice_power [dict get $row load] [dict get $row instance] [dict get $row total_mw]
        }
    }

    set supply [supply_voltage]
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0.0

    # feed points: the configuration's sources on their straps, or else the level's own supply pins
    set config [read_text $::env(CONFIG)]
    set feeds {}
    foreach net $nets {
        set wires [$block findNet $net]
        if {$wires eq "NULL"} { check_error "$level has no net $net" }
        if {![regexp -line "^sources\\.$net\\s*=\\s*(\\\[.*\\\])\\s*$" $config -> list]} {
            if {![llength [$wires getBTerms]]} { check_error "$net of $level has neither sources in $::env(CONFIG) nor pins" }
            dict set feeds $net {}
            dict set points $net pins
            continue
        }
        set top_layer ""
        foreach wire [$wires getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { set top_layer $layer }
            }
        }
        set file $folder/${level}_$net.vsrc
        set channel [open $file w]
        set count 0
        foreach {match layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $list] {
            # the solver feeds a net on its highest layer, whatever layer a source names
            if {$layer ne [$top_layer getName]} { check_error "the source ($x, $y) of $net is on $layer, not on $net's highest layer" }
            set width [strap_width $wires $layer $x $y]
            if {$width eq ""} { check_error "the source ($x, $y) of $net is on no $layer strap of $net" }
            puts $channel "$x, $y, $width, [expr {$net eq "VDD" ? $supply : 0.0}]"
            incr count
        }
        close $channel
        if {!$count} { check_error "$::env(CONFIG): no source of $net can be read" }
        say "$level $net: fed at $count points from $::env(CONFIG)"
        dict set feeds $net $file
        dict set points $net $count
    }

    if {$level eq "tseq_top"} {
        set scopes {tseq_tb/dut}
    } else {
        set scopes {tseq_tb/dut/u_slice0 tseq_tb/dut/u_slice1 tseq_tb/dut/u_slice2 tseq_tb/dut/u_slice3}
    }
    set rows {}
    foreach load $loads {
        set saif [check_input $::env(SAIF_[string toupper $load])]
        foreach scope $scopes {
            set instance [lindex [split $scope /] end]
            read_saif -scope $scope $saif
            with_output_to_variable text { report_activity_annotation }
            if {![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} { check_error "$scope: no activity annotation from $saif" }
            if {![regexp -line {^saif\s+(\d+)$} $text -> annotated]} { set annotated 0 }
            set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
            if {$share < $least_annotated} { check_error [format "%s: only %.1f%% of the pins have activity from %s" $scope $share $saif] }
            with_output_to_variable text { report_power -digits 4 }
            if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> logic]} { check_error "$scope: the power report has no total" }

            # macros drawn at the estimates, in place of their own pins' power
            if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} { check_error "$scope: the power report has no macro group" }
            set logic [expr {($logic - $macro) * 1e3}]
            set macros 0.0
            dict for {name milliwatts} $srams {
                set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}]
                set macros [expr {$macros + $milliwatts}]
            }
            foreach name $slices {
                if {![dict exists $slice_power $load $name]} { check_error "$::env(SLICE_TABLE) has no $load power of $name" }
                set milliwatts [dict get $slice_power $load $name]
                set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}]
                set macros [expr {$macros + $milliwatts}]
            }
            set total [expr {$logic + $macros}]

            foreach net $nets {
                set voltages $folder/${level}_${load}_${instance}_$net.csv
                set command [list analyze_power_grid -net $net -voltage_file $voltages]
                if {[dict get $feeds $net] ne ""} { lappend command -vsrc [dict get $feeds $net] }
                utl::teeStringBegin
                set failed [catch $command message]
                set report [utl::teeStringEnd]
                if {$failed} { check_error "$level $net, $load: $message" }
                foreach {name pattern} {reported {Total power\s*:\s*(\S+) W} worst {Worstcase IR drop\s*:\s*(\S+) V} average {Average IR drop\s*:\s*(\S+) V}} {
                    if {![regexp $pattern $report -> $name]} { check_error "$level $net, $load: the drop report has no [lindex $pattern 0] [lindex $pattern 1]" }
                }
                set drop [worst_drop $voltages [expr {$net eq "VDD" ? $supply : 0.0}]]
                if {abs($drop - $worst) > 0.006 * $worst + 1e-6} {
                    check_error [format "%s %s, %s: the pins' worst drop is %.4f mV, the report's %.4f mV" $level $net $load \
                        [expr {$drop * 1e3}] [expr {$worst * 1e3}]]
                }
                set worst $drop
                if {abs($reported * 1e3 - $total) > 0.01 * $total} {
                    check_error [format "%s %s, %s: the grid analysis draws %.3f mW, not the %.3f mW of the load" $level $net $load [expr {$reported * 1e3}] $total]
                }
                set row [list $level $load $instance $net [dict get $points $net] [format %.4f $logic] [format %.4f $macros] [format %.4f $total] \
                    $supply [format %.4f [expr {$worst * 1e3}]] [format %.4f [expr {$average * 1e3}]] [format %.2f $share] $voltages]
                lappend rows $row
                say [format "%-10s %-8s %-8s %s: %7.3f mW, worst drop %6.3f mV (%.3f%% of %.2f V)" $level $load $instance $net \
                    $total [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply]
            }
        }
    }
    write_rows $output $columns $rows

    # the outline and the hardened blocks, for the drop map
    set boxes [list [list die - {*}[box_microns [$block getDieArea]]]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [list [$inst getName] [[$inst getMaster] getName] {*}[box_microns [$inst getBBox]]] }
    }
    write_rows $folder/${level}_outline.tsv {name master x0 y0 x1 y1} $boxes
    say "ir_results: $level done"
}

proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [ord::dbu_to_microns $value] }]
}

# width of the net's strap on a layer under a point, empty if there is none
proc strap_width {net layer x y} {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            return [format %.3f [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]]
        }
    }
    return ""
}

# largest departure from the rail's voltage over the pins of a voltage file, in volts
proc worst_drop {path rail} {
    set channel [open $path]
    gets $channel header
    if {![string match *Voltage $header]} { check_error "$path has an unknown header" }
    set worst -1.0
    while {[gets $channel line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} { check_error "$path: a line that cannot be read: $line" }
        set worst [expr {max($worst, abs($volts - $rail))}]
    }
    close $channel
    if {$worst < 0} { check_error "$path holds no pin" }
    return $worst
}

# supply of the typical corner, from the first cell library
proc supply_voltage {} {
    global platform vts
    set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_[lindex $vts 0]_TT_nldm_2\[0-2\]*.lib*]] 0]
    set channel [open $library rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $library]} { set text [zlib gunzip $text] }
    if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $text -> volts]} { check_error "$library has no VDD voltage" }
    return $volts
}

# a simple reStructuredText table
proc rst_table {header rows} {
    set widths [lrepeat [llength $header] 0]
    foreach row [concat [list $header] $rows] {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
        if {$row eq $header} { lappend lines $rule }
    }
    lappend lines $rule
    return [join $lines \n]
}

proc titled_table {title header rows} {
    set lines [list ".. table:: $title" ""]
    foreach line [split [rst_table $header $rows] \n] { lappend lines "   $line" }
    return [join $lines \n]
}

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}

# the documents and pictures that the build writes are not local changes
proc revision {} {
    set generated {doc/bist_results.rst doc/ir_results.rst doc/chains.rst doc/images/tseq_slice_routed.png
        doc/images/tseq_top_routed.png doc/images/tseq_top_ir.png}
    set pathspecs [concat :/ [lmap path $generated { string cat ":(top,exclude)" $path }]]
    if {[catch {exec git rev-parse --short HEAD} commit]} { check_error "git cannot name the commit" }
    if {[catch {exec git status --porcelain --untracked-files=no -- {*}$pathspecs} changes]} {
        check_error "git cannot tell the state of the tree"
    }
    # not through expr, which reads a hash such as 43e9673 as a number
    if {$changes eq ""} { return $commit }
    return "$commit with local changes"
}

proc drop_text {millivolts supply} {
    return [format "%.2f mV, %.3f%%" $millivolts [expr {$millivolts / $supply / 10.0}]]
}

# the document, from both levels' tables and the locked limits
proc write_report {slice_table top_table slice_limits top_limits document picture target} {
    global loads nets
    set slice_rows [read_table $slice_table]
    set top_rows [read_table $top_table]
    set slice_limits [read_limits $slice_limits]
    set top_limits [read_limits $top_limits]
    set share(tseq_slice) [dict get $slice_limits share]
    set share(tseq_top) [dict get $top_limits share]
    set limit [expr {1.25 * ($share(tseq_top) + $share(tseq_slice))}]
    set commit [revision]
    set run "``$target``, commit $commit"

    # worst drop of each level, rail and load, over the slice instances
    set supply ""
    foreach row [concat $slice_rows $top_rows] {
        dict with row {
            if {$supply eq ""} { set supply $supply_v }
            if {$supply_v != $supply} { check_error "the tables give two supplies, $supply and $supply_v V" }
            set key $level,$net,$load
            if {![info exists worst($key)] || $worst_mv > [lindex $worst($key) 0]} { set worst($key) [list $worst_mv $instance] }
            dict set power $load $level $instance [list $logic_mw $macro_mw $total_mw]
            set feed($level,$net) $feeds
        }
    }
    foreach level {tseq_slice tseq_top} {
        foreach net $nets {
            foreach load $loads {
                if {![info exists worst($level,$net,$load)]} { check_error "no $load drop on $net of $level" }
            }
        }
    }

    # power of each load for the whole block, the slices' SRAMs counted with the SRAMs
    set power_rows {}
    foreach load $loads {
        lassign [dict get $power $load tseq_top dut] top_logic top_blocks block
        set slice_logic 0.0
        set slice_total 0.0
        if {[dict size [dict get $power $load tseq_slice]] != 4} { check_error "$slice_table does not hold four slices under $load" }
        dict for {instance figures} [dict get $power $load tseq_slice] {
            set slice_logic [expr {$slice_logic + [lindex $figures 0]}]
            set slice_total [expr {$slice_total + [lindex $figures 2]}]
        }
        set srams [expr {$top_blocks - $slice_logic}]
        if {abs($top_logic + $slice_logic + $srams - $block) > 0.01} { check_error "the $load power of the levels does not add up" }
        lappend power_rows [list $load [format "%.2f mW" $top_logic] [format "%.2f mW" $slice_logic] [format "%.2f mW" $srams] \
            [format "%.2f mW" $block]]
    }

    # each level at 1.0 times both loads, against its share
    set level_rows {}
    set misses {}
    foreach level {tseq_top tseq_slice} {
        foreach net $nets {
            set row [list "``$level``" $net]
            set larger -1.0
            foreach load $loads {
                lassign $worst($level,$net,$load) millivolts instance
                lappend row [drop_text $millivolts $supply]
                if {$millivolts > $larger} {
                    set larger $millivolts
                    set worse($level,$net) [list $millivolts $load $instance]
                }
            }
            set percent [expr {$larger / $supply / 10.0}]
            lappend row "$share($level)%" [expr {$percent <= $share($level) ? "meets" : "misses"}]
            if {$percent > $share($level)} {
                lappend misses [format "%s %s: %.3f%% at 1.0 times the load, over its share of %s%%" $level $net $percent $share($level)]
            }
            lappend level_rows $row
        }
    }
    set slice_instances [lsort -unique [lmap key [array names worse tseq_slice,*] { lindex $worse($key) 2 }]]

    # both levels added, at 1.0 and 1.25 times the worse load
    set block_rows {}
    foreach net $nets {
        lassign $worse(tseq_top,$net) top top_load
        lassign $worse(tseq_slice,$net) slice slice_load
        set sum [expr {$top + $slice}]
        set scaled [expr {1.25 * $sum}]
        set percent [expr {$scaled / $supply / 10.0}]
        lappend block_rows [list $net "[format %.2f $top] mV, $top_load" "[format %.2f $slice] mV, $slice_load" \
            [drop_text $sum $supply] [drop_text $scaled $supply] [format %.1f%% $limit] [expr {$percent <= $limit ? "meets" : "misses"}]]
        if {$percent > $limit} { lappend misses [format "%s: %.3f%% for both levels at 1.25 times the load, over %.1f%%" $net $percent $limit] }
        set block_percent($net) $percent
    }

    # the drop map shows the top's largest drop
    set shown [lindex [lsort -real -decreasing -index 1 [lmap row $top_rows { list $row [dict get $row worst_mv] }]] 0 0]
    set given [dict merge [dict get $slice_limits given] [dict get $top_limits given]]
    set estimates [join [lmap {macro milliwatts} [dict merge [dict get $slice_limits sram] [dict get $top_limits sram]] {
        format "%.2f mW per ``%s`` (%s mW in the limits)" $milliwatts $macro [dict get $given $macro]
    }] ", "]

    set text [list \
        ".. generated by scripts/ir_results.tcl ($target); edit the script, not this file" "" \
        "==========" "IR Results" "==========" "" \
        [wrap "The block is fed from bumps on the top's M9 straps, and each slice is fed by the top's grid through its own\
            M6 supply pins. The static drop is found at each level on its routed database by the layout tool's grid\
            analysis, with the power of every cell from the activity of each load, and the worst drops of the two levels\
            are added for the block. This document is generated by ``scripts/ir_results.tcl`` (``$target``) at commit\
            $commit."] "" \
        [wrap "Every figure here is an estimate, because the SRAMs are abstract models. Each SRAM draws the\
            specification's power over its supply pins, in both loads. The locked limits give that power at 900 MHz,\
            so it is scaled here by 1.0 / 0.9 to the 1 GHz core clock: $estimates."] "" \
        "Loads" "=====" "" \
        [wrap "The two loads are full-rate compare with each DUT clock at 1 GHz (the testbench's workload run) and\
            BIST on every macro at once (its bist run). The activity of each is that of the window that the power\
            check finds (*Target Checks*, section Power of the two loads), simulated on the routed netlists of both\
            levels with the core clock at 1.000 ns. Power is read at the typical corner with extracted parasitics, with ``clk`` at 1.000 ns and\
            ``axi_clk`` at 2.000 ns as the constraints set them. At the top each slice is one block,\
            which draws its own level's power under the same load (run $run)."] "" \
        [titled_table "Power of each load (estimates)" {load "top's logic" "slices' logic" "SRAMs (12)" block} $power_rows] "" \
        "Each level" "==========" "" \
        [wrap "The top is fed at $feed(tseq_top,VDD) points on VDD and $feed(tseq_top,VSS) on VSS, the sources of the\
            sign-off configuration, which lie on the M9 straps under the bumps. The slice has no sources of\
            its own and is fed over its M6 supply pins, as sign-off feeds it. Wire resistances are the platform's\
            wire values, with M8 and M9 from the extraction rules, as the layout flow sets them (*Physical Design*,\
            section Stages), about 0.34 and 0.36 ohm a square. The sign-off command takes 0.40 ohm a square there,\
            and a trial with that figure gave the top's drop about 4% higher. The drop is the largest over the cells' and macros' supply pins, at a supply of\
            [format %.2f $supply] V. The slice is analysed once with the activity of each of its four instances, and\
            its table gives the worst (instance [join [lmap name $slice_instances { format ``%s`` $name }] {, }])."] "" \
        [wrap "Each level's drop at 1.0 times the load must stay within its share of the block's limit, as the locked\
            limits give it (run $run)."] "" \
        [titled_table "Worst drop of each level at 1.0 times the load (estimates)" {level rail workload BIST share result} $level_rows] "" \
        "Block" "=====" "" \
        [wrap "The limit is [format %.1f $limit]% of the supply on each rail at 1.25 times the worse load, for both\
            levels together, which is 1.25 times the sum of the two shares. A static grid is linear, so the drop at\
            1.25 times the load is taken as 1.25 times the drop at 1.0 times. The worse load is the one with the larger\
            drop, for each level and rail. The two levels' worst drops are added, which bounds the block's drop, since\
            the worst points of the two levels need not lie on one path (run $run)."] "" \
        [titled_table "Both levels at the worse load (estimates)" {rail "top, 1.0 x" "slice, 1.0 x" "both, 1.0 x" "both, 1.25 x" limit result} $block_rows] "" \
        "Drop map" "========" "" \
        ".. image:: $picture" \
        "   :width: 600" \
        "   :alt: static drop of the top on [dict get $shown net] under the [dict get $shown load] load, slices and SRAMs outlined" "" \
        [wrap "The picture shows the estimated drop of the top on [dict get $shown net] under the [dict get $shown load]\
            load, the rail and load with the top's largest drop ([format %.2f [dict get $shown worst_mv]] mV). The\
            cells' supply pins are gathered in tiles of 2 um, each coloured by its largest drop. The top has no cells\
            inside the outlines of the slices and SRAMs, and the tile in the middle of each gives the drop at its\
            supply pins (run $run)."]]
    set channel [open $document w]
    puts $channel [join $text \n]
    close $channel

    say [format "ir_results: both levels at 1.25 times the worse load: VDD %.3f%%, VSS %.3f%% of %.2f V, limit %.1f%%; written to %s" \
        $block_percent(VDD) $block_percent(VSS) $supply $limit $document]
    if {[llength $misses]} {
        foreach miss $misses { say "ir_results: FAIL: $miss" }
        exit 3
    }
}

if {![llength $argv]} {
    analyze_level
    exit 0
}

if {[llength $argv] != 8} {
    check_error "usage: tclsh scripts/ir_results.tcl report SLICE_TABLE TOP_TABLE SLICE_LIMITS TOP_LIMITS DOCUMENT PICTURE TARGET"
}
write_report {*}[lrange $argv 1 end]
