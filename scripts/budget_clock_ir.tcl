set check_name budget_clock_ir
source scripts/check_common.tcl
set corners {slow fast}

proc read_tsv {path} {
    set channel [open [check_input $path]]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header [split [lindex $lines 0] \t]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set values [split $line \t]
        if {[llength $values] != [llength $header]} { check_error "$path: a line that cannot be read: $line" }
        set row {}
        foreach column $header value $values { dict set row $column $value }
        lappend rows $row
    }
    return $rows
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# distance from a point to a box, 0 inside it
proc box_distance {box x y} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    return [microns [expr {$dx + $dy}]]
}

# far spare flops, each hung after the tree through a buffer of its own
proc far_spares {} {
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_c\d+_dff_\d+$} [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match spare_clock_buffer_* [[$iterm getInst] getName]]} {
                dict set far [$inst getName] [$iterm getInst]
            }
        }
    }
    return $far
}

# skew bound of a clock at the budget's period
# clk and axi_clk scale with the core period, tck keeps its own.
proc skew_limit {clock scale} {
    set period [get_property $clock period]
    if {[get_name $clock] in {clk axi_clk}} { set period [expr {$period * $scale}] }
    return [expr {0.05 * $period}]
}

proc clock_step {} {
    global level corners
    set folder $::env(OUTPUT)
    file mkdir $folder
    open_stage [check_input $::env(STAGE)] 0 $corners 1
    check_parasitics [check_input $::env(PARASITICS)]
    set block [ord::get_db_block]
    set scale [expr {double($::env(PERIOD_PS)) / [get_property [get_clocks clk] period]}]
    set far [far_spares]
    if {$level eq "tseq_top" && ![dict size $far]} { check_error "the top has no far spare flop" }
    say [format "%s: clk at %.1f ps, %d far spare flops" $level [expr {$scale * [get_property [get_clocks clk] period]}] [dict size $far]]

    # registers per clock and corner, with and without the far spare flops
    set rows {}
    set spare_rows {}
    set means {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set pins [register_clock_pins $clock]
        if {![llength $pins]} continue
        set limit [skew_limit $clock $scale]
        foreach corner $corners {
            set all {}
            set rest {}
            set spares {}
            foreach pin $pins {
                set at [register_arrival $pin $corner]
                if {$at eq ""} { check_error "[get_full_name $pin] has no clock arrival at $corner" }
                set name [get_full_name $pin]
                lappend all [list $name $at]
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $far $cell]} { lappend spares [list $cell $at] } else { lappend rest [list $name $at] }
            }
            set sorted [lsort -real -index 1 $all]
            set times [lmap item $all { lindex $item 1 }]
            set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set means $clock_name $corner $register_mean
            set low [lindex $sorted 0]
            set high [lindex $sorted end]
            set skew [expr {[lindex $high 1] - [lindex $low 1]}]
            set rest_sorted [lsort -real -index 1 $rest]
            set rest_low [lindex $rest_sorted 0]
            set rest_high [lindex $rest_sorted end]
            set rest_skew [expr {[lindex $rest_high 1] - [lindex $rest_low 1]}]
            say [format "%s %-7s %-4s %5d registers, insertion %6.1f / %6.1f / %6.1f ps, skew %5.1f ps (bound %.1f), without %d far spares %5.1f ps" \
                $level $clock_name $corner [llength $all] [lindex $low 1] $register_mean [lindex $high 1] $skew $limit \
                [llength $spares] $rest_skew]
            lappend rows [list $level $clock_name $corner [llength $all] [format %.1f [lindex $low 1]] [format %.1f $register_mean] \
                [format %.1f [lindex $high 1]] [format %.1f $skew] [format %.1f $limit] [llength $spares] \
                [format %.1f [lindex $rest_low 1]] [format %.1f [lindex $rest_high 1]] [format %.1f $rest_skew] \
                [lindex $low 0] [lindex $high 0] [lindex $rest_low 0] [lindex $rest_high 0]]

            # each far spare flop against the mean, with its buffer and the tap that feeds it
            foreach item $spares {
                lassign $item cell at
                set buffer [dict get $far $cell]
                set tap [clock_arrival [get_pins [$buffer getName]/A] $corner]
                if {$tap eq ""} { check_error "[$buffer getName]/A has no clock arrival at $corner" }
                set flop [$block findInst $cell]
                lassign [$flop getLocation] x1 y1
                lassign [$buffer getLocation] x2 y2
                set wire [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
                lappend spare_rows [list $cell $corner [format %.1f $at] [format %+.1f [expr {$at - $register_mean}]] \
                    [format %.1f $tap] [$buffer getName] [[$buffer getMaster] getName] [format %.1f $wire] \
                    [format %.2f [microns $x1]] [format %.2f [microns $y1]]]
            }
        }
    }
    if {![dict exists $means clk]} { check_error "no register of clk has a clock arrival" }
    write_rows $folder/${level}_clocks.tsv {level clock corner registers insertion_min_ps insertion_mean_ps insertion_max_ps
        skew_ps bound_ps far_spares rest_min_ps rest_max_ps rest_skew_ps min_pin max_pin rest_min_pin rest_max_pin} $rows
    if {$level eq "tseq_top"} {
        write_rows $folder/${level}_spares.tsv {flop corner arrival_ps from_mean_ps tap_ps buffer master wire_um x_um y_um} $spare_rows
    }

    # clock pins of the slices and SRAMs, and axi_clk, against the register mean
    set pin_rows {}
    set clk_limit [skew_limit [get_clocks clk] $scale]
    if {[dict exists $means axi_clk]} {
        foreach corner $corners {
            set offset [expr {[dict get $means axi_clk $corner] - [dict get $means clk $corner]}]
            say [format "axi_clk registers %+.1f ps from clk's at %s (bound %.1f)" $offset $corner $clk_limit]
            lappend pin_rows [list axi_clk axi_clk $corner [format %.1f [dict get $means axi_clk $corner]] [format %+.1f $offset] \
                - [format %.1f $clk_limit]]
        }
    }
    if {$level eq "tseq_top"} {
        foreach row [read_tsv $::env(SLICE_CLOCKS)] {
            if {[dict get $row clock] eq "clk"} { dict set slice_insertion [dict get $row corner] [dict get $row insertion_mean_ps] }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            set terminal [[$iterm getMTerm] getName]
            if {![regexp {clk$} $terminal]} continue
            set pin [get_pins [get_full_name [get_cells [$inst getName]]]/$terminal]
            foreach corner $corners {
                set at [clock_arrival $pin $corner]
                if {$at eq ""} { check_error "[$inst getName]/$terminal has no clock arrival at $corner" }
                set from_mean [expr {$at - [dict get $means clk $corner]}]
                if {[$master getName] eq "tseq_slice"} {
                    # the slice's registers stand its own insertion behind its pin
                    set registers [expr {$from_mean + [dict get $slice_insertion $corner]}]
                    say [format "%s/%s at %.1f ps, %+.1f ps from the mean, its registers %+.1f ps from the top's at %s (bound 30)" \
                        [$inst getName] $terminal $at $from_mean $registers $corner]
                    lappend pin_rows [list [$inst getName]/$terminal slice $corner [format %.1f $at] [format %+.1f $from_mean] \
                        [format %+.1f $registers] 30.0]
                } else {
                    say [format "%s/%s at %.1f ps, %.1f ps ahead of the registers at %s (50 +/- 20)" [$inst getName] $terminal \
                        $at [expr {-$from_mean}] $corner]
                    lappend pin_rows [list [$inst getName]/$terminal sram $corner [format %.1f $at] [format %+.1f $from_mean] - 20.0]
                }
            }
        }
    }
    write_rows $folder/${level}_pins.tsv {pin kind corner arrival_ps from_mean_ps registers_ps bound_ps} $pin_rows
    say "budget_clock_ir: $level clocks done"
}

# spots with the largest drop of each rail, and what stands near each
proc peak_step {} {
    global level
    set folder $::env(OUTPUT)
    file mkdir $folder
    read_db [check_input $::env(STAGE)]
    set block [ord::get_db_block]
    set count 6
    set spot_um 5.0

    set blocks {}
    set buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend buffers $inst
                break
            }
        }
    }
    if {![llength $buffers]} { check_error "$level has no cell driving a clock net" }

    # the worse load and instance of each rail, as the IR results take it
    set rows {}
    foreach net {VDD VSS} {
        set worst {}
        foreach row [read_tsv $::env(IR_TABLE)] {
            if {[dict get $row net] ne $net} continue
            if {![llength $worst] || [dict get $row worst_mv] > [dict get $worst worst_mv]} { set worst $row }
        }
        if {![llength $worst]} { check_error "$::env(IR_TABLE) has no $net row" }
        set rail [expr {$net eq "VDD" ? [dict get $worst supply_v] : 0.0}]

        set path [check_input [dict get $worst voltages]]
        set channel [open $path]
        gets $channel header
        if {![string match *Voltage $header]} { check_error "$path has an unknown header" }
        set drops {}
        while {[gets $channel line] >= 0} {
            set fields [split $line ,]
            if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} { check_error "$path: a line that cannot be read: $line" }
            lassign $fields name terminal layer x y volts
            set drop [expr {1e3 * abs($volts - $rail)}]
            if {![dict exists $drops $name] || $drop > [lindex [dict get $drops $name] 0]} {
                dict set drops $name [list $drop $terminal $layer $x $y]
            }
        }
        close $channel
        if {![dict size $drops]} { check_error "$path holds no pin" }
        set ranked [lsort -real -decreasing -index 1 [lmap {name figures} $drops { list $name [lindex $figures 0] }]]

        # the worst cell of each spot, spots spot_um apart
        set spots {}
        foreach item $ranked {
            lassign [dict get $drops [lindex $item 0]] drop terminal layer x y
            set apart 1
            foreach spot $spots {
                if {abs($x - [lindex $spot 1]) + abs($y - [lindex $spot 2]) <= $spot_um} { set apart 0 }
            }
            if {$apart} { lappend spots [list [lindex $item 0] $x $y] }
            if {[llength $spots] == $count} break
        }

        set rank 0
        foreach spot $spots {
            incr rank
            set name [lindex $spot 0]
            lassign [dict get $drops $name] drop terminal layer x y
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
            if {$inst eq "NULL"} { check_error "$name of $path is no instance of $level" }
            set px [ord::microns_to_dbu $x]
            set py [ord::microns_to_dbu $y]
            set near_block {- -1}
            foreach candidate $blocks {
                set distance [box_distance [$candidate getBBox] $px $py]
                if {[lindex $near_block 1] < 0 || $distance < [lindex $near_block 1]} { set near_block [list [$candidate getName] $distance] }
            }
            set near_buffer {- -1}
            foreach candidate $buffers {
                if {$candidate eq $inst} continue
                set distance [box_distance [$candidate getBBox] $px $py]
                if {[lindex $near_buffer 1] < 0 || $distance < [lindex $near_buffer 1]} { set near_buffer [list $candidate $distance] }
            }
            lassign $near_buffer buffer buffer_distance
            set clock_cell [expr {[lsearch -exact $buffers $inst] >= 0}]
            lappend rows [list $net [dict get $worst load] [dict get $worst instance] $rank [$inst getName] [[$inst getMaster] getName] \
                $clock_cell $terminal $layer $x $y [format %.3f $drop] [lindex $near_block 0] [format %.2f [lindex $near_block 1]] \
                [$buffer getName] [[$buffer getMaster] getName] [format %.2f $buffer_distance]]
            if {$rank == 1} {
                say [format "%s %s peak %.3f mV (%s, %s): %s (%s) at (%s, %s) um, %.2f um from %s, %.2f um from clock cell %s" \
                    $level $net $drop [dict get $worst load] [dict get $worst instance] [$inst getName] [[$inst getMaster] getName] \
                    $x $y [lindex $near_block 1] [lindex $near_block 0] $buffer_distance [$buffer getName]]
            }
        }
    }
    write_rows $folder/${level}_peak.tsv {net load scope rank cell master clock_cell terminal layer x_um y_um drop_mv
        nearest_block block_um nearest_clock_cell clock_master clock_um} $rows
    say "budget_clock_ir: $level peak done"
}

# a script that reads the constraints itself, at the study's period
# the constraints take the mission period from ::sdc_core_period. the clocks are checked each time they are
# made propagated, so that constraints without that setting stop the run rather than give figures at 1.111 ns.
proc period_study {} {
    set ::sdc_core_period [expr {double($::env(PERIOD_PS))}]
    trace add execution set_propagated_clock leave check_period
}
proc check_period {args} {
    set period [get_property [get_clocks clk] period]
    if {abs($period - $::sdc_core_period) > 0.01} {
        check_error [format "the constraints set clk at %.1f ps, not at the study's %.1f ps" $period $::sdc_core_period]
    }
}

switch -- $::env(STEP) {
    clock { clock_step }
    peak { peak_step }
    check {
        period_study
        source scripts/clock_tree.tcl
    }
    ir {
        period_study
        source scripts/ir_results.tcl
    }
    default { check_error "unknown step $::env(STEP)" }
}
exit 0
