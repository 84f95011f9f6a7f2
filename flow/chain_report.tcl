source flow/common.tcl
source flow/chain_trace.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "$build/8_chains.odb"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build/reports"}]
set slice_reports [expr {[info exists ::env(SLICE_REPORTS)] ? $::env(SLICE_REPORTS) : "build/tseq_slice/reports"}]
set document_path [expr {[info exists ::env(DOC)] ? $::env(DOC) : "doc/chains.rst"}]
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "1.2"}]
set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "make chains"}]
open_stage $stage

set block [ord::get_db_block]
file mkdir $reports
set domains [register_clocks]

# slice segments, from the slice's own report
set slice_segments {}
if {$level eq "tseq_top"} {
    set channel [open $slice_reports/chains.tsv]
    set header [split [gets $channel] \t]
    while {[gets $channel line] >= 0} {
        set row [dict create {*}[concat {*}[lmap column $header field [split $line \t] { list $column $field }]]]
        dict set slice_segments [dict get $row chain] $row
    }
    close $channel
}

# chains from each scan input
set chains {}
set latches {}
set on_chains {}
foreach term [scan_inputs] {
    regexp {\[(\d+)\]} $term -> index
    set flops 0
    set slice_flops 0
    set slice ""
    set clocks {}
    set chain_latches 0
    set elements [trace_chain $term]
    foreach element $elements following [lrange $elements 1 end] {
        lassign $element kind object
        switch $kind {
            flop {
                incr flops
                dict set on_chains [$object getName] 1
                set clock [dict get $domains [$object getName]]
                if {$clock ni $clocks} { lappend clocks $clock }
            }
            latch {
                incr chain_latches
                lassign $following next_kind next_object
                set before [expr {$flops ? $clock : "none"}]
                set after [expr {$next_kind eq "flop" ? [dict get $domains [$next_object getName]] : "clk (slice)"}]
                lappend latches [list [$object getName] $index [dict get $domains [$object getName]] $before $after]
            }
            slice {
                set slice "[[$object getInst] getName]/[[$object getMTerm] getName]"
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> segment
                set slice_flops [dict get $slice_segments $segment total]
            }
            port { set end $object }
        }
    }
    lappend chains [list $index $flops $term $end $slice $slice_flops [expr {$flops + $slice_flops}] [join $clocks ,] $chain_latches]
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

# the level's tables
set table [open $reports/chains.tsv w]
puts $table "chain\tflops\tscan_in\tscan_out\tslice_pin\tslice_flops\ttotal\tclocks\tlatches"
foreach chain $chains { puts $table [join $chain \t] }
close $table
set table [open $reports/chains_kept.tsv w]
puts $table "register\tflops\tclock\treason"
dict for {key names} $kept {
    lassign $key register clock reason
    puts $table "$register\t[llength $names]\t$clock\t$reason"
}
close $table
set lengths [lmap chain $chains { lindex $chain 6 }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
set kept_flops [tcl::mathop::+ 0 {*}[lmap {key names} $kept { llength $names }]]
puts [format "chains: %d, %d to %d flops, longest %.2f%% over shortest, %d lockup latches, %d flops off the chains" \
    [llength $chains] $shortest $longest $spread [llength $latches] $kept_flops]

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

set slice_kept {}
set slice_kept_flops 0
set channel [open $slice_reports/chains_kept.tsv]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] register flops clock reason
    lappend slice_kept [list "``u_slice*.$register``" "4 x $flops" $clock $reason]
    incr slice_kept_flops $flops
}
close $channel
set slice_total [tcl::mathop::+ 0 {*}[lmap {segment row} $slice_segments { dict get $row total }]]

# the documents and pictures that the build writes are not local changes
set generated {doc/bist_results.rst doc/ir_results.rst doc/chains.rst doc/images/tseq_slice_routed.png
    doc/images/tseq_top_routed.png doc/images/tseq_top_ir.png}
set changes [exec git status --porcelain --untracked-files=no -- :/ {*}[lmap path $generated { string cat ":(top,exclude)" $path }]]
set commit [exec git rev-parse --short HEAD][expr {$changes eq "" ? "" : " with local changes"}]

set document [open $document_path w]
puts $document "==========="
puts $document "Scan Chains"
puts $document "==========="
puts $document ""
puts $document "This file is generated by ``flow/chain_report.tcl`` (``$target``, commit $commit) from the"
puts $document "stitched databases of both levels of release $release (``[file rootname [file tail $stage]]``), and is not"
puts $document "edited by hand."
puts $document ""
puts $document "Each chain runs from its scan input through one segment of the top's own flops and a lockup latch"
puts $document "into one segment of a slice, whose scan output is the chain's. Chains shift through the inverting"
puts $document "``QN`` outputs of the scan flops, and each slice's scan output is gated by ``scan_en_i``, so it is"
puts $document "low outside shift. The hand-off views list every chain's cells in shift order (see"
puts $document "`Integration Notes <integration.html>`__, section Hand-off views)."
puts $document ""
rst_table $document {{figure value}} [list \
    [list chains [llength $chains]] \
    [list "shortest chain" "$shortest flops"] \
    [list "longest chain" "$longest flops"] \
    [list "longest over shortest" [format "%.2f%% (limit 3%%)" $spread]] \
    [list "lockup latches" [llength $latches]] \
    [list "flops on the chains" [tcl::mathop::+ {*}$lengths]] \
    [list "flops off the chains" "$kept_flops in the top, [expr {4 * $slice_kept_flops}] in the slices"]]
puts $document "Chains"
puts $document "======"
puts $document ""
rst_table $document {{chain "scan in" "top flops" "top clocks" latches "slice segment" "slice flops" flops "scan out"}} \
    [lmap chain $chains {
        lassign $chain index flops term end slice slice_flops total clocks chain_latches
        list $index $term $flops $clocks $chain_latches $slice $slice_flops $total $end
    }]
puts $document "Slice segments"
puts $document "=============="
puts $document ""
puts $document [format "Every slice has the same %d segments, with %d flops in all. Each runs from its own scan input" \
    [dict size $slice_segments] $slice_total]
puts $document "to the scan output of the same index, with no lockup latch."
puts $document ""
rst_table $document {{segment "scan in" flops clocks "scan out"}} \
    [lmap {segment row} $slice_segments { list $segment [dict get $row scan_in] [dict get $row total] [dict get $row clocks] [dict get $row scan_out] }]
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
lappend rows {*}$slice_kept
if {[llength $rows]} {
    rst_table $document {{register flops clock reason}} $rows
}
close $document
