source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "$build/8_chains.odb"}]
open_stage $stage

set block [ord::get_db_block]
file mkdir $build/reports

# clock of every register
set domains {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] { dict set domains [odb_name $cell] [get_name $clock] }
}

proc is_buffer {inst} { return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]] }

# the one scan element that a net feeds, through buffers: a scan flop's SI, a lockup latch, a slice's
# scan input or a scan output port
proc next_element {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach term [$current getBTerms] {
            if {[string match scan_out_o* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {$pin eq "SI" && [regexp {^SDF} $master]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [regexp {^DLL} $master]} {
                lappend found [list latch $inst]
            } elseif {$master eq "tseq_slice" && [string match scan_in_i* $pin]} {
                lappend found [list slice $iterm]
            }
        }
    }
    if {[llength $found] != 1} { error "[$net getName] feeds [llength $found] scan elements" }
    return [lindex $found 0]
}

# slice segments, from the slice's own report
set slice_segments {}
if {$level eq "tseq_top"} {
    set channel [open build/tseq_slice/reports/chains.tsv]
    foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
        lassign [split $line \t] segment flops
        dict set slice_segments $segment $flops
    }
    close $channel
}

# chains from each scan input
set chains {}
set latches {}
set on_chains {}
foreach term [lsort -dictionary [lmap term [$block getBTerms] { expr {[string match scan_in_i* [$term getName]] ? [$term getName] : [continue]} }]] {
    regexp {\[(\d+)\]} $term -> index
    set net [[$block findBTerm $term] getNet]
    set flops 0
    set slice_flops 0
    set slice ""
    set clocks {}
    set previous_clock ""
    set end ""
    while {$end eq ""} {
        lassign [next_element $net] kind object
        switch $kind {
            flop {
                incr flops
                dict set on_chains [$object getName] 1
                set previous_clock [dict get $domains [$object getName]]
                if {$previous_clock ni $clocks} { lappend clocks $previous_clock }
                set net [[$object findITerm QN] getNet]
            }
            latch {
                set after [next_element [[$object findITerm Q] getNet]]
                set next_clock [expr {[lindex $after 0] eq "flop" ? [dict get $domains [[lindex $after 1] getName]] : "clk (slice)"}]
                lappend latches [list [$object getName] $index [dict get $domains [$object getName]] $previous_clock $next_clock]
                set net [[$object findITerm Q] getNet]
            }
            slice {
                set slice "[[$object getInst] getName]/[[$object getMTerm] getName]"
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> segment
                set slice_flops [dict get $slice_segments $segment]
                set output "scan_out_o\[$segment\]"
                set net [[[$object getInst] findITerm $output] getNet]
                set slice_end [next_element $net]
                set end [lindex $slice_end 1]
            }
            port { set end $object }
        }
    }
    lappend chains [list $index $term $end $flops $slice $slice_flops [expr {$flops + $slice_flops}] [join $clocks ,]]
}

# flops kept off the chains, with the reason
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || [dict exists $on_chains [$inst getName]]} continue
    set clock [expr {[dict exists $domains [$inst getName]] ? [dict get $domains [$inst getName]] : "none"}]
    if {[string match DFFASR* $master] && $clock eq "tck"} {
        set reason "TAP register, cleared by tap_trst_n, on the TAP clock"
    } elseif {[string match DFFASR* $master]} {
        set reason "reset synchronizer, asynchronous clear with no scan twin"
    } elseif {$clock eq "tck"} {
        set reason "TAP register, on the TAP clock, which stays live in scan"
    } else {
        set reason "clk flop fed from a tck register, which samples an asynchronous signal"
    }
    set register [string map {\\ ""} [$inst getName]]
    regsub {\$_.*$} $register "" register
    regsub -all {\[\d+\]} $register {[*]} register
    dict lappend kept [list $register $clock $reason] [$inst getName]
}

# the level's table for the report
set table [open $build/reports/chains.tsv w]
puts $table "chain\tflops\tscan_in\tscan_out\tslice_pin\tslice_flops\ttotal\tclocks"
foreach chain $chains {
    lassign $chain index term end flops slice slice_flops total clocks
    puts $table "$index\t$flops\t$term\t$end\t$slice\t$slice_flops\t$total\t$clocks"
}
close $table
set table [open $build/reports/chains_kept.tsv w]
puts $table "register\tflops\tclock\treason"
dict for {key names} $kept {
    lassign $key register clock reason
    puts $table "$register\t[llength $names]\t$clock\t$reason"
}
close $table
set lengths [lmap chain $chains { lindex $chain 6 }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "chains: %d, %d to %d flops, longest %.2f%% over shortest, %d lockup latches, %d flops off the chains" \
    [llength $chains] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] [llength $latches] \
    [tcl::mathop::+ 0 {*}[lmap {key names} $kept { llength $names }]]]

# the chain report, written at the top with the slice's segments
if {$level ne "tseq_top"} { exit 0 }

proc rst_table {channel header rows} {
    set widths {}
    foreach column [lindex $header 0] { lappend widths [string length $column] }
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    puts $channel $rule
    puts $channel [string trimright [join [lmap width $widths cell [lindex $header 0] { format %-${width}s $cell }] "  "]]
    puts $channel $rule
    foreach row $rows { puts $channel [string trimright [join [lmap width $widths cell $row { format %-${width}s $cell }] "  "]] }
    puts $channel $rule
    puts $channel ""
}

set document [open doc/chains.rst w]
puts $document "==========="
puts $document "Scan Chains"
puts $document "==========="
puts $document ""
puts $document "This file is generated by ``flow/chain_report.tcl`` (``make chains``) from the stitched databases"
puts $document "of both levels (``8_chains``), and is not edited by hand."
puts $document ""
puts $document [format "The top has %d chains of %d to %d flops, so the longest is %.2f%% over the shortest. Each" \
    [llength $chains] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $document "chain runs from its scan input through one segment of the top's own flops and a lockup latch into"
puts $document "one segment of a slice, whose scan output is the chain's. Chains shift through the inverting ``QN``"
puts $document "outputs of the scan flops, and each slice's scan output is gated by ``scan_en_i``, so it is low"
puts $document "outside shift."
puts $document ""
puts $document "Chains"
puts $document "======"
puts $document ""
rst_table $document {{chain "top flops" "top clocks" "slice segment" "slice flops" total scan_out}} \
    [lmap chain $chains { lassign $chain index term end flops slice slice_flops total clocks; list $index $flops $clocks $slice $slice_flops $total $end }]
puts $document "Slice segments"
puts $document "=============="
puts $document ""
puts $document "Every slice has the same segments, all on ``clk``."
puts $document ""
rst_table $document {{segment flops}} [lmap {segment flops} $slice_segments { list $segment $flops }]
puts $document "Lockup latches"
puts $document "=============="
puts $document ""
puts $document "Each latch (``DLLx1_ASAP7_75t_R``) is transparent while its clock is low, so the flop after it"
puts $document "captures the value launched half a cycle earlier, whatever the skew between the two branches."
puts $document ""
rst_table $document {{latch chain "latch clock" "clock before" "clock after"}} \
    [lmap latch [lsort -dictionary -index 0 $latches] { lassign $latch name index clock before after; list ``$name`` $index $clock $before $after }]
puts $document "Flops off the chains"
puts $document "===================="
puts $document ""
puts $document "Buses are shown with ``\[*\]``."
puts $document ""
set rows [lmap key [lsort -dictionary -index 0 [dict keys $kept]] { lassign $key register clock reason; list "``$register``" [llength [dict get $kept $key]] $clock $reason }]
set channel [open build/tseq_slice/reports/chains_kept.tsv]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] register flops clock reason
    lappend rows [list "``u_slice*.$register``" "4 x $flops" $clock $reason]
}
close $channel
if {[llength $rows]} {
    rst_table $document {{register flops clock reason}} $rows
}
close $document
