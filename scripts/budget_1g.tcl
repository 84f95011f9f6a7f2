set build $::env(BUDGET_BUILD)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set period $::env(PERIOD)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set code [dict get {slow SS fast FF} $corner]
set name ${level}_${mode}_$corner
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
# the flat check's own reading: the flow's extraction, the platform's libraries and the timer's own reference
set as_check [expr {[info exists ::env(AS_CHECK)] && $::env(AS_CHECK)}]
file mkdir $out

proc fail {message} {
    puts "budget: ERROR: $message"
    exit 2
}

proc input {path} {
    if {![file readable $path]} { fail "$path cannot be read" }
    return $path
}

proc write_table {path header rows} {
    set channel [open $path w]
    puts $channel [join $header \t]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}

proc read_table {path} {
    set channel [open [input $path]]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header [split [lindex $lines 0] \t]
    return [lmap line [lrange $lines 1 end] { set row {}; foreach key $header value [split $line \t] { dict set row $key $value }; set row }]
}

proc ps {value} { format %.1f $value }

# inputs of the run 025 build
switch -- $level {
    slice { set signed tseq_slice_1_3 }
    top - flat { set signed tseq_top_1_3 }
    default { fail "unknown level $level" }
}
set liberty_copies $build/signoff/$signed/liberty[file normalize $platform/lib/NLDM]
set slice_spef [input $build/signoff/tseq_slice_1_3/parasitics/$code.spef]
set top_spef [input $build/signoff/tseq_top_1_3/parasitics/$code.spef]
if {$as_check} {
    if {$level ne "flat" || $period ne ""} { fail "AS_CHECK reads the flat design at the signed-off period only" }
    set slice_spef [input $build/r13/tseq_slice/final.spef]
    set top_spef [input $build/r13/tseq_top/final.spef]
}
set facts [input $build/signoff/$signed/timing/$mode/$code/sta.tsv]

# libraries of one corner
# sign-off reads its own copies of the sequential libraries, whose clock gates lack the condition on the
# gated clock arc, so they stand in for the platform's here. slvt is read for the swaps.
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${code}_nldm_2\[0-2\]*.lib*]
        if {$family eq "SEQ" && $vt ne "SLVT" && !$as_check} { set files [glob -nocomplain $liberty_copies/asap7sc7p5t_SEQ_${vt}_${code}_*.lib] }
        if {[llength $files] != 1} { fail "expected one $family $vt $code library, found [llength $files]" }
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} { read_liberty [input $build/macros/$macro.lib] }
if {$level eq "top"} { read_liberty [input $build/r13/tseq_slice/views/tseq_slice_$corner.lib] }

# layout and parasitics
# the flat design is linked from both netlists, with the lef masters so that cells can be swapped
if {$level eq "flat"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
    read_verilog [input $build/r13/tseq_slice/final.v]
    read_verilog [input $build/r13/tseq_top/final.v]
    link_design -hier tseq_top
} else {
    read_db [input $build/r13/tseq_$level/13_final.odb]
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
proc read_parasitics {} {
    global level slices slice_spef top_spef
    switch -- $level {
        slice { read_spef $slice_spef }
        top { read_spef $top_spef }
        flat {
            read_spef $top_spef
            foreach slice $slices { read_spef -path $slice $slice_spef }
        }
    }
}
read_parasitics

# budget reference
# port budgets count from the register nearest the mean clock arrival. registers with the same midpoint
# differ by a few ps in their late arrival, and this timer ranks them a little differently from
# sign-off's, so the register that sign-off chose for the mode and corner is taken from its facts.
set reference {}
set channel [open $facts]
foreach line [split [read $channel] \n] {
    if {[regexp {^nearest\t([^,]+),(.+)$} $line -> clock pin]} { dict set reference $clock $pin }
}
close $channel
if {![dict exists $reference clk]} { fail "$facts names no reference register of clk" }
proc pin_reference {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl"} return
    proc ::at_mean_arrival {clock} {
        if {![dict exists $::reference $clock]} { error "sign-off's facts name no reference register of $clock" }
        set pin [get_pins [dict get $::reference $clock]]
        if {[llength $pin] != 1} { error "no pin [dict get $::reference $clock]" }
        return [list -clock $clock -reference_pin $pin]
    }
}
if {!$as_check} { trace add execution source leave pin_reference }

# constraints as sign-off reads them, at the study's period
set ::sdc_mode $mode
set ::sdc_scan_free 0
set ::clock_tree_built 1
if {$period ne ""} { set ::sdc_core_period $period }
read_sdc [expr {$level eq "slice" ? "constraints/tseq_slice.sdc" : "constraints/tseq_top.sdc"}]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
# a port load reaches the timer only with the parasitics read after it
read_parasitics
set core_period [get_property [get_clocks clk] period]
puts [format "budget: %s, clk %.1f ps" $name $core_period]

# sign-off's reading of an output budget
# sign-off's timer counts an output delay from its reference register's late arrival without reconvergence
# credit, for setup and for hold, where this timer takes the early arrival for setup and the late one for
# hold, each with the credit. such a path is read here as sign-off reads it: the reference's spread between
# early and late is added and the credit taken off.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} { error "no $clock arrival at [get_full_name $pin]" }
    return [list [expr {($early + $late) / 2.0}] $early $late]
}
set spreads {}
foreach {clock pin} [expr {$as_check ? {} : $reference}] {
    lassign [clock_arrival [get_pins $pin] $clock] - early late
    dict set spreads $clock [expr {$late - $early}]
}

proc slack_of {path} {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    if {![$end is_top_level_port] || [sta::pin_direction $end] ne "output"} { return $slack }
    set clock [get_name [get_property $path endpoint_clock]]
    if {![dict exists $::spreads $clock]} { return $slack }
    return [expr {$slack + [dict get $::spreads $clock] - [$path crpr] * 1e12}]
}

proc end_paths {delay args} {
    find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack {*}$args
}

# every endpoint's worst path and its slack: {slack path}
proc endpoints {delay} { lsort -real -index 0 [lmap path [end_paths $delay] { list [slack_of $path] $path }] }

# summary
set sides {setup max hold min}
set ends {}
set row [list $level $mode $corner [ps $core_period]]
foreach {side delay} $sides {
    dict set ends $side [endpoints $delay]
    set slacks [lmap item [dict get $ends $side] { lindex $item 0 }]
    set failing [lmap slack $slacks { if {$slack >= 0} continue; set slack }]
    lappend row [ps [lindex $slacks 0]] [ps [tcl::mathop::+ 0.0 {*}$failing]] [llength $failing]
}
write_table $out/$name.summary.tsv {level mode corner period_ps setup_ps setup_tns_ps setup_failing hold_ps hold_tns_ps hold_failing} [list $row]
if {$period eq ""} {
    puts "budget: $name done, signed-off period"
    exit 0
}

# classes
# a unit is the module instance that holds a register, a macro or a slice pin, named by its u_* path;
# generate blocks stay with the instance above them, and ports are grouped by their bus.
proc bus {name} { regsub {\[\d+\]$} $name "" }

proc macro {cell} { [[sta::sta_to_db_inst $cell] getMaster] isBlock }

proc unit {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return port:[bus $name] }
    set at [string last / $name]
    set inst [string range $name 0 $at-1]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "tseq_slice"} { return $inst:[bus [string range $name $at+1 end]] }
    set scope ""
    set leaf $inst
    if {[set at [string last / $inst]] >= 0} {
        set scope [string range $inst 0 $at]
        set leaf [string range $inst $at+1 end]
    }
    set parts [split $leaf .]
    set last -1
    for {set index 0} {$index < [llength $parts] - 1} {incr index} {
        if {[string match u_* [lindex $parts $index]]} { set last $index }
    }
    if {[macro $cell]} { set last [expr {[llength $parts] - 1}] }
    set path [join [lrange $parts 0 $last] /]
    if {$path eq ""} { return [expr {$scope eq "" ? "(top)" : [string trimright $scope /]}] }
    return $scope$path
}

foreach {side delay} $sides {
    set classes {}
    foreach item [dict get $ends $side] {
        lassign $item slack path
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set key [list [unit $start] [unit $end]]
        if {![dict exists $classes $key]} { dict set classes $key [list 0 0 0.0 $slack $start $end] }
        lassign [dict get $classes $key] count failing total
        incr count
        if {$slack < 0} { incr failing; set total [expr {$total + $slack}] }
        dict set classes $key [lreplace [dict get $classes $key] 0 2 $count $failing $total]
    }
    set rows {}
    set report [open $out/$name.${side}_paths.txt w]
    foreach {key value} [lsort -stride 2 -real -index {1 3} $classes] {
        lassign $value count failing total worst start end
        lappend rows [list {*}$key $count $failing [ps $total] [ps $worst] [get_full_name $start] [get_full_name $end]]
        puts $report "class [lindex $key 0] -> [lindex $key 1]: $count endpoints, $failing failing, worst [ps $worst] ps as sign-off reads it"
        with_output_to_variable text { report_checks -path_delay $delay -from $start -to $end -format full -fields {cap slew input_pins} -digits 1 }
        puts $report $text
    }
    close $report
    write_table $out/$name.$side.tsv {start_unit end_unit endpoints failing tns_ps worst_ps start end} $rows
}

if {$mode ne "func"} {
    puts "budget: $name done"
    exit 0
}

# from here on, func mode only: the sample interface, the levers, the north ports and the slvt cones

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc arrival {pin} { clock_arrival $pin clk }

# register clock pins of clk, without macros and clock gates
proc register_clocks {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[macro $cell] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

# arrivals of the unshifted tree, read once a pin
set arrivals {}
proc spread {pins} {
    global arrivals
    set times {}
    foreach pin $pins {
        if {![dict exists $arrivals $pin]} { dict set arrivals $pin [lindex [arrival $pin] 0] }
        lappend times [dict get $arrivals $pin]
    }
    list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [llength $times]
}

# the sample ports' flops and output drivers inside a slice, by the slice's own names
proc port_flops {prefix direction} {
    set patterns [dict get {
        input {u_front.data_q[*]$_DFF_P_ u_front.dclk_q[*]$_DFF_P_}
        output {u_back.pe_fail_o[*]$_SDFF_PP0_ u_back.pe_lock_o$_SDFF_PP0_}
    } $direction]
    set cells {}
    foreach pattern $patterns { lappend cells {*}[get_cells -quiet $prefix$pattern] }
    if {[llength $cells] != [dict get {input 136 output 33} $direction]} { error "found [llength $cells] $direction port flops under '$prefix'" }
    return $cells
}

proc clock_pins {cells} { lmap cell $cells { get_pins -of_objects $cell -filter "name == CLK" } }

# cells on a path's data side: {instance master delay}
proc path_cells {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne "" && [sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
            set cell [get_cells -of_objects $pin]
            lappend cells [list [get_full_name $cell] [get_property $cell ref_name] [expr {$time - $previous}]]
        }
        set previous $time
    }
    return $cells
}

proc slvt_twin {master} {
    if {![regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL twin]} { return "" }
    if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
    return $twin
}

# cells swapped to another master, kept so that they can be put back: {cell master}
proc swap {cell master} {
    set old [get_property $cell ref_name]
    if {$old eq $master} { return {} }
    replace_cell $cell $master
    if {[get_property $cell ref_name] ne $master} { error "[get_full_name $cell] was not swapped to $master" }
    return [list [list $cell $old]]
}

proc swap_slvt {cells} {
    set swapped {}
    foreach cell $cells {
        set twin [slvt_twin [get_property $cell ref_name]]
        if {$twin ne ""} { lappend swapped {*}[swap $cell $twin] }
    }
    return $swapped
}

proc restore {swapped} {
    foreach item [lreverse $swapped] { replace_cell {*}$item }
}

# slvt port flops in a slice, and its output drivers slvt and sized for the 4 fF load
proc swap_slice_ports {prefix} {
    set swapped [swap_slvt [concat [port_flops $prefix input] [port_flops $prefix output]]]
    set drivers {}
    foreach flop [port_flops $prefix output] {
        set path [lindex [find_timing_paths -path_delay max -from $flop -group_path_count 1] 0]
        foreach item [path_cells $path] {
            if {[string match $prefix* [lindex $item 0]]} { dict set drivers [lindex $item 0] [lindex $item 1] }
        }
    }
    dict for {name master} $drivers {
        set cell [get_cells $name]
        if {[string match INV* $master]} { lappend swapped {*}[swap $cell INVx3_ASAP7_75t_SL] } else { lappend swapped {*}[swap_slvt [list $cell]] }
    }
    return $swapped
}

# slvt port buffers at the top, every cell on a pe port's net; a hold cell becomes a buffer
proc swap_top_ports {slices} {
    set buffers {}
    foreach slice $slices {
        foreach direction {input output} {
            foreach port [pe_ports $slice $direction] {
                foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
                    set cell [get_cells -of_objects $pin]
                    if {[get_property $cell ref_name] ne "tseq_slice" && ![string match u_slice* [get_full_name $cell]]} { dict set buffers [get_full_name $cell] 1 }
                }
            }
        }
    }
    set swapped {}
    foreach cell [get_cells [dict keys $buffers]] {
        if {[string match HB* [get_property $cell ref_name]]} { lappend swapped {*}[swap $cell BUFx2_ASAP7_75t_SL] } else { lappend swapped {*}[swap_slvt [list $cell]] }
    }
    return $swapped
}

# clock pins moved later, or earlier for a negative shift, by a delay on the wire into each. the delay is
# derated like the wire, as the buffer or the shorter branch that would make it is. the wire delays are
# all read before any is set, since each read after a change times the design again.
proc wire_into {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex in_edge_iterator]
    set found {}
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} continue
        set delays {}
        foreach arc [$edge timing_arcs] { lappend delays {*}[$edge arc_delays $arc] }
        lappend found [list $pin [$edge from_pin] [expr {[tcl::mathfunc::min {*}$delays] * 1e12}] [expr {[tcl::mathfunc::max {*}$delays] * 1e12}]]
    }
    $edges finish
    if {[llength $found] != 1} { error "[get_full_name $pin] has [llength $found] wires into it" }
    return [lindex $found 0]
}

proc assign {wires shift} {
    foreach wire $wires {
        lassign $wire pin from low high
        set_assigned_delay -net -min -from $from -to $pin [expr {$low + $shift}]
        set_assigned_delay -net -max -from $from -to $pin [expr {$high + $shift}]
    }
}

# {wires shift}, so that the shift can be taken back
proc shift_clocks {pins shift} {
    set wires [lmap pin $pins { wire_into $pin }]
    assign $wires $shift
    return [list [list $wires $shift]]
}

# where the clock enters a slice: its pin, or in the flat design the cells inside that its clock net reaches
proc slice_clock {slice} {
    global level
    if {$level ne "flat"} { return [get_pins $slice/clk] }
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
        if {[sta::pin_direction $pin] eq "input" && [string match $slice/* [get_full_name $pin]]} { lappend pins $pin }
    }
    if {![llength $pins]} { error "no cell inside $slice is on its clock net" }
    return $pins
}

proc unshift {shifts} {
    foreach item $shifts { assign [lindex $item 0] 0.0 }
}

proc worst_path {delay args} {
    set worst {1e9 {}}
    foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 200 -endpoint_path_count 1] {
        set slack [slack_of $path]
        if {$slack < [lindex $worst 0]} { set worst [list $slack $path] }
    }
    return $worst
}

proc worst_of {delay args} { lindex [worst_path $delay {*}$args] 0 }

# the sample ports of one slice
proc pe_ports {slice direction} {
    global level
    set index [expr {$level eq "slice" ? "" : [string index $slice end]}]
    set patterns [dict get {input {data_i* dclk_i*} output {fail_o* lock_o}} $direction]
    get_ports [lmap pattern $patterns { string cat pe $index _ $pattern }]
}

# the reference register keeps its clock when port flops are moved, since the budgets count from it. at
# the slice's fast corner it is an input port flop, whose input is then left out of the figures.
set reference_pin [get_pins [dict get $reference clk]]
set held_ports {}
if {[regexp {^u_front\.(data|dclk)_q(\[\d+\])} [get_full_name $reference_pin] -> bus bit]} { set held_ports [get_ports pe_${bus}_i$bit] }

proc unheld {pins} { lmap pin $pins { if {$pin eq $::reference_pin} continue; set pin } }

# worst setup and hold of a slice's sample inputs and outputs
proc pe_slack {slice} {
    set inputs [lmap port [pe_ports $slice input] { if {$port in $::held_ports} continue; set port }]
    set outputs [pe_ports $slice output]
    list [worst_of max -from $inputs] [worst_of min -from $inputs] [worst_of max -to $outputs] [worst_of min -to $outputs]
}

# each lever's state: the sample interface of every slice, and the level's own worst setup and hold with
# the endpoint of that hold
set lever_rows {}
proc lever {lever slice values} {
    global lever_rows
    lassign [worst_path min] hold path
    lappend lever_rows [list $lever $slice {*}[lmap value $values { ps $value }] [ps [worst_of max]] [ps $hold] \
        [get_full_name [get_property $path endpoint]]]
}
proc lever_slices {lever} {
    global level slices
    foreach slice [expr {$level eq "slice" ? "slice" : $slices}] { lever $lever $slice [pe_slack $slice] }
}

# logic cells of the level, the share's denominator
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr count
    }
    return $count
}

# slvt on the critical cone: the data cells of every path between two registers or macros below the
# goal are swapped to their twins, in rounds, until the goal is met or a round gains nothing
proc internal {path} {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[$end is_top_level_port] || [get_property [get_cells -of_objects $end] ref_name] eq "tseq_slice"} { return 0 }
    }
    return 1
}

proc slvt_cone {goal {match *}} {
    set swapped {}
    for {set round 0} {$round < 6} {incr round} {
        set before [worst_internal $match]
        set cells {}
        foreach path [end_paths max -slack_max $goal] {
            if {![internal $path] || ![string match $match [unit [get_property $path endpoint]]]} continue
            set start [get_cells -of_objects [get_property $path startpoint]]
            if {![macro $start]} { dict set cells [get_full_name $start] 1 }
            foreach item [path_cells $path] {
                if {[[sta::sta_to_db_inst [get_cells [lindex $item 0]]] isDoNotTouch]} continue
                dict set cells [lindex $item 0] 1
            }
        }
        set new [swap_slvt [get_cells [dict keys $cells]]]
        lappend swapped {*}$new
        if {![llength $new] || [worst_internal $match] - $before < 0.5} break
    }
    return $swapped
}

proc worst_internal {{match *}} {
    set worst 1e9
    foreach path [end_paths max -slack_max 200] {
        if {![internal $path] || ![string match $match [unit [get_property $path endpoint]]]} continue
        return [get_property $path slack]
    }
    return $worst
}

proc aim_file {level corner} { return $::out/${level}_func_$corner.aim.tsv }
proc slvt_file {level} { return $::out/${level}_func_slow.slvt.txt }

proc write_list {path items} {
    set channel [open $path w]
    foreach item $items { puts $channel $item }
    close $channel
}

proc read_list {path} {
    set channel [open [input $path]]
    set items [split [string trim [read $channel]] \n]
    close $channel
    return $items
}

# per-port facts of the sample interface: worst setup and hold from each input and to each output,
# with the cells on the setup path and on the hold path
proc port_rows {slice} {
    set rows {}
    foreach direction {input output} {
        foreach port [pe_ports $slice $direction] {
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set row [list $slice $direction [get_full_name $port]]
            foreach delay {max min} {
                set path [lindex [find_timing_paths -path_delay $delay $side $port -group_path_count 1 -endpoint_path_count 1] 0]
                if {$path eq ""} { error "no $delay path $side [get_full_name $port]" }
                set cells [path_cells $path]
                lappend row [ps [slack_of $path]] [join [lmap item $cells { format %s:%s:%.2f {*}$item }] " "]
            }
            lappend rows $row
        }
    }
    return $rows
}
set port_header {slice direction port setup_ps setup_cells hold_ps hold_cells}

# slice level
if {$level eq "slice"} {
    # clock arrivals of all registers, the port flops and the reference
    set registers [register_clocks]
    set inputs [unheld [clock_pins [port_flops "" input]]]
    set outputs [unheld [clock_pins [port_flops "" output]]]
    set rows {}
    foreach {group pins} [list registers $registers input_flops $inputs output_flops $outputs] {
        lappend rows [list $group {*}[lmap value [lrange [spread $pins] 0 2] { ps $value }] [llength $pins]]
    }
    lassign [arrival [get_pins [dict get $reference clk]]] middle early late
    lappend rows [list reference [ps $early] [ps $middle] [ps $late] 1]
    write_table $out/$name.clocks.tsv {group min_ps mean_ps max_ps pins} $rows

    write_table $out/$name.ports.tsv $port_header [port_rows slice]

    # north ports against their 500 ps budget
    set rows {}
    foreach {direction patterns} {input {rst_n vec_*_i* cfg_*_i* mbist_start_i} output {vec_credit_o* cfg_ack_o cfg_rdata_o* flog_*_o* evt_*_o mbist_done_o mbist_fail_o*}} {
        set buses {}
        foreach port [get_ports $patterns] { dict lappend buses [bus [get_full_name $port]] $port }
        dict for {bus ports} $buses {
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            lappend rows [list $direction $bus [ps [worst_of max $side $ports]] [ps [worst_of min $side $ports]]]
        }
    }
    write_table $out/$name.north.tsv {direction bus setup_ps hold_ps} $rows

    lever_slices base

    # separate clock aims: input flops later, output flops earlier
    # at the slow corner the shifts are the largest that keep the registers' skew within 5% of the period
    # and every port flop within sign-off's window of the mean, less 5 ps; the fast corner scales them
    # by its insertion delay.
    set guard 5.0
    lassign [spread $registers] low average high count
    if {$corner eq "slow"} {
        set others [lmap pin $registers { if {$pin in $inputs || $pin in $outputs} continue; set pin }]
        lassign [spread $others] other_low - other_high
        lassign [spread $inputs] input_low - input_high
        lassign [spread $outputs] output_low - output_high
        set skew_bound [expr {0.05 * $core_period - $guard}]
        set window [expr {max(0.05 * $core_period, 30.0) - $guard}]
        # the best split keeps the slice's own input and output setup even
        lassign [pe_slack slice] input_setup - output_setup
        set best {0 0 -1e9}
        for {set later 0} {$later <= 60} {incr later} {
            for {set earlier 0} {$earlier <= 60} {incr earlier} {
                set top [expr {max($other_high, $input_high + $later, $output_high - $earlier)}]
                set bottom [expr {min($other_low, $input_low + $later, $output_low - $earlier)}]
                set centre [expr {$average + ($later * [llength $inputs] - $earlier * [llength $outputs]) / double($count)}]
                if {$top - $bottom > $skew_bound} continue
                if {$input_high + $later - $centre > $window || $centre - ($output_low - $earlier) > $window} continue
                set score [expr {min($input_setup + $later, $output_setup + $earlier) + 0.001 * ($later + $earlier)}]
                if {$score > [lindex $best 2]} { set best [list $later $earlier $score $top $bottom $centre] }
            }
        }
        lassign $best later earlier - top bottom centre
        write_table [aim_file slice slow] {later_ps earlier_ps mean_ps skew_ps port_window_ps} \
            [list [list $later $earlier [ps $average] [ps [expr {$top - $bottom}]] [ps [expr {max($input_high + $later - $centre, $centre - $output_low + $earlier)}]]]]
    } else {
        set aim [lindex [read_table [aim_file slice slow]] 0]
        set scale [expr {$average / [dict get $aim mean_ps]}]
        set later [expr {[dict get $aim later_ps] * $scale}]
        set earlier [expr {[dict get $aim earlier_ps] * $scale}]
        write_table [aim_file slice fast] {later_ps earlier_ps mean_ps} [list [list [ps $later] [ps $earlier] [ps $average]]]
    }
    set input_cells [port_flops "" input]
    set output_cells [port_flops "" output]
    # the cost inside: paths from the input flops and to the output flops
    proc inside {} {
        global input_cells output_cells
        list [worst_of max -from $input_cells] [worst_of min -from $input_cells] [worst_of max -to $output_cells] [worst_of min -to $output_cells]
    }
    lever inside slice [inside]
    set shifts [concat [shift_clocks $inputs $later] [shift_clocks $outputs [expr {-$earlier}]]]
    lever_slices aims
    lever aims_inside slice [inside]
    unshift $shifts

    # slvt port flops, and slvt output drivers sized for the 4 fF load
    set swapped [swap_slvt [concat $input_cells $output_cells]]
    lever_slices slvt_flops
    restore $swapped
    set swapped [swap_slice_ports ""]
    lever_slices slvt_ports
    set shifts [concat [shift_clocks $inputs $later] [shift_clocks $outputs [expr {-$earlier}]]]
    lever_slices aims_slvt_ports
    unshift $shifts
    restore $swapped
    lever_slices restored

    # slvt on the loop and on every internal path below the slice's goal
    set goal 15.0
    set cells [logic_cells]
    set rows {}
    if {$corner eq "slow"} {
        set before_loop [worst_internal u_front/u_track_loop]
        set before_all [worst_internal]
        set loop [slvt_cone $goal u_front/u_track_loop]
        lappend rows [list loop [ps $before_loop] [ps [worst_internal u_front/u_track_loop]] [ps [worst_internal]] [llength $loop] $cells ""]
        set all [concat $loop [slvt_cone $goal]]
        lappend rows [list internal [ps $before_all] [ps [worst_internal u_front/u_track_loop]] [ps [worst_internal]] [llength $all] $cells ""]
        write_list [slvt_file slice] [lmap item $all { get_full_name [lindex $item 0] }]
    } else {
        set all [swap_slvt [get_cells [read_list [slvt_file slice]]]]
    }
    lassign [worst_path min] hold path
    lappend rows [list hold_after [ps $hold] "" "" [llength $all] $cells [get_full_name [get_property $path endpoint]]]
    lappend rows [list setup_after [ps [worst_of max]] "" "" [llength $all] $cells ""]
    write_table $out/$name.slvt.tsv {cone worst_before_ps loop_after_ps internal_after_ps cells_swapped cells at} $rows
    restore $all
}

# top level
if {$level eq "top"} {
    set slice_clocks [read_table $out/slice_func_$corner.clocks.tsv]
    foreach row $slice_clocks { dict set slice_mean [dict get $row group] [dict get $row mean_ps] }
    set registers [register_clocks]
    lassign [spread $registers] low average high count
    set rows [list [list registers [ps $low] [ps $average] [ps $high] $count]]
    lassign [arrival [get_pins [dict get $reference clk]]] middle early late
    lappend rows [list reference [ps $early] [ps $middle] [ps $late] 1]
    set offsets {}
    foreach slice $slices {
        lassign [arrival [get_pins $slice/clk]] middle early late
        dict set offsets $slice [expr {$middle + [dict get $slice_mean registers] - $average}]
        lappend rows [list $slice [ps $early] [ps $middle] [ps $late] [ps [dict get $offsets $slice]]]
    }
    write_table $out/$name.clocks.tsv {group min_ps mean_ps max_ps offset_ps} $rows

    # the sample interface as sign-off sees it, part by part, for the worst port of each slice
    set rows {}
    foreach slice $slices {
        lassign [arrival [get_pins $slice/clk]] - pin_early pin_late
        lassign [arrival [get_pins [dict get $reference clk]]] - reference_early reference_late
        foreach direction {input output} {
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach delay {max min} {
                set path [lindex [find_timing_paths -path_delay $delay $side [pe_ports $slice $direction] -group_path_count 1 -endpoint_path_count 1] 0]
                set points [get_property $path points]
                set cells [path_cells $path]
                set buffer [tcl::mathop::+ 0.0 {*}[lmap item $cells { if {[string match u_slice* [lindex $item 0]]} continue; lindex $item 2 }]]
                set slack [slack_of $path]
                set margin [expr {[$path margin] * 1e12}]
                set crpr [expr {[$path crpr] * 1e12}]
                set first [get_property [lindex $points 0] arrival]
                set last [get_property [lindex $points end] arrival]
                if {$direction eq "input"} {
                    set launch [expr {$delay eq "max" ? $reference_late : $reference_early}]
                    set capture [expr {$delay eq "max" ? $pin_early : $pin_late}]
                    set budget [expr {$first - $launch}]
                    set arc $margin
                    set wire [expr {$last - $first - $buffer}]
                } else {
                    set launch [expr {$delay eq "max" ? $pin_late : $pin_early}]
                    set capture [expr {$delay eq "max" ? $reference_early : $reference_late}]
                    set budget $margin
                    set slice_pin [get_property [lindex $points [lsearch -exact [lmap point $points { string match u_slice* [get_full_name [get_property $point pin]] }] 1]] arrival]
                    set arc [expr {$slice_pin - $launch}]
                    set wire [expr {$last - $slice_pin - $buffer}]
                }
                lappend rows [list $slice $direction [dict get {max setup min hold} $delay] [ps $slack] [ps $launch] [ps $budget] \
                    [ps $buffer] [ps $wire] [ps $capture] [ps $arc] [ps $crpr] [get_full_name [get_property $path startpoint]] \
                    [join [lmap item $cells { lindex $item 1 }] " "]]
            }
        }
    }
    write_table $out/$name.sample.tsv {slice direction check slack_ps launch_ps budget_ps buffer_ps wire_ps capture_ps arc_ps crpr_ps start cells} $rows
    set rows {}
    foreach slice $slices { lappend rows {*}[port_rows $slice] }
    write_table $out/$name.ports.tsv $port_header $rows

    # north pins of each slice: arrival at the pin and slack of the worst path
    set rows {}
    foreach slice $slices {
        lassign [arrival [get_pins $slice/clk]] - pin_early pin_late
        foreach {direction patterns} {input {rst_n vec_*_i* cfg_*_i* mbist_start_i} output {vec_credit_o* cfg_ack_o cfg_rdata_o* flog_*_o* evt_*_o mbist_done_o mbist_fail_o*}} {
            set pins [get_pins [lmap pattern $patterns { string cat $slice/ $pattern }]]
            set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1] 0]
            set at ""
            foreach point [get_property $path points] {
                if {[string match $slice/* [get_full_name [get_property $point pin]]]} { set at [get_property $point arrival]; set pin_name [get_full_name [get_property $point pin]] }
            }
            lappend rows [list $slice $direction [ps [get_property $path slack]] [ps $at] [ps $pin_early] [ps $pin_late] $pin_name]
        }
    }
    write_table $out/$name.north.tsv {slice direction setup_ps pin_arrival_ps clock_pin_early_ps clock_pin_late_ps pin} $rows

    lever_slices base

    set swapped [swap_top_ports $slices]
    lever_slices slvt_buffers
    restore $swapped

    # each slice clocked later, up to the 30 ps that the clock-tree check allows its registers from the
    # top's mean, less 5 ps; the fast corner scales the shift by the slice pin's insertion delay
    set aims {}
    if {$corner eq "slow"} {
        dict for {slice offset} $offsets {
            lassign [arrival [get_pins $slice/clk]] middle
            lappend aims [list $slice [ps [expr {25.0 - $offset}]] [ps [expr {-25.0 - $offset}]] [ps $middle]]
        }
    } else {
        foreach row [read_table [aim_file top slow]] {
            lassign [arrival [get_pins [dict get $row slice]/clk]] middle
            set scale [expr {$middle / [dict get $row pin_ps]}]
            lappend aims [list [dict get $row slice] [ps [expr {[dict get $row later_ps] * $scale}]] [ps [expr {[dict get $row earlier_ps] * $scale}]] [ps $middle]]
        }
    }
    write_table [aim_file top $corner] {slice later_ps earlier_ps pin_ps} $aims
    foreach {lever index} {slice_later 1 slice_earlier 2} {
        set shifts {}
        foreach aim $aims { lappend shifts {*}[shift_clocks [slice_clock [lindex $aim 0]] [lindex $aim $index]] }
        lever_slices $lever
        unshift $shifts
    }

    # slvt on every internal path below the top's goal
    set goal 10.0
    set cells [logic_cells]
    set rows {}
    if {$corner eq "slow"} {
        set before [worst_internal]
        set all [slvt_cone $goal]
        lappend rows [list internal [ps $before] "" [ps [worst_internal]] [llength $all] $cells ""]
        write_list [slvt_file top] [lmap item $all { get_full_name [lindex $item 0] }]
    } else {
        set all [swap_slvt [get_cells [read_list [slvt_file top]]]]
    }
    lassign [worst_path min] hold path
    lappend rows [list hold_after [ps $hold] "" "" [llength $all] $cells [get_full_name [get_property $path endpoint]]]
    lappend rows [list setup_after [ps [worst_of max]] "" "" [llength $all] $cells ""]
    write_table $out/$name.slvt.tsv {cone worst_before_ps loop_after_ps internal_after_ps cells_swapped cells at} $rows
    restore $all
}

# flat
if {$level eq "flat"} {
    set rows {}
    foreach slice $slices { lappend rows {*}[port_rows $slice] }
    write_table $out/$name.ports.tsv $port_header $rows

    # north paths of each slice, both ways, through the slice's pins
    set rows {}
    foreach slice $slices {
        foreach {direction patterns} {input {rst_n vec_*_i* cfg_*_i* mbist_start_i} output {vec_credit_o* cfg_ack_o cfg_rdata_o* flog_*_o* evt_*_o mbist_done_o mbist_fail_o*}} {
            set pins [get_pins [lmap pattern $patterns { string cat $slice/ $pattern }]]
            lappend rows [list $slice $direction [ps [worst_of max -through $pins]] [ps [worst_of min -through $pins]]]
        }
    }
    write_table $out/$name.north.tsv {slice direction setup_ps hold_ps} $rows

    lever_slices base

    # the levers of both levels together, with the shifts and swaps that the level sessions chose
    set aim [lindex [read_table [aim_file slice $corner]] 0]
    set shifts {}
    set swapped {}
    foreach slice $slices {
        set inputs [port_flops $slice/ input]
        set outputs [port_flops $slice/ output]
        lappend shifts {*}[shift_clocks [clock_pins $inputs] [dict get $aim later_ps]] {*}[shift_clocks [clock_pins $outputs] [expr {-[dict get $aim earlier_ps]}]]
    }
    lever_slices aims
    foreach slice $slices { lappend swapped {*}[swap_slice_ports $slice/] }
    lappend swapped {*}[swap_top_ports $slices]
    lever_slices aims_slvt
    foreach row [read_table [aim_file top $corner]] {
        lappend shifts {*}[shift_clocks [slice_clock [dict get $row slice]] [dict get $row later_ps]]
    }
    lever_slices aims_slvt_later
    set cones {}
    foreach slice $slices { lappend cones {*}[lmap cell [read_list [slvt_file slice]] { string cat $slice/ $cell }] }
    lappend cones {*}[read_list [slvt_file top]]
    lappend swapped {*}[swap_slvt [get_cells $cones]]
    lever_slices aims_slvt_later_cones
    unshift $shifts
    restore $swapped
}

write_table $out/$name.levers.tsv {lever slice input_setup_ps input_hold_ps output_setup_ps output_hold_ps level_setup_ps level_hold_ps hold_end} $lever_rows
puts "budget: $name done"
