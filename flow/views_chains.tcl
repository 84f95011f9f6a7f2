source flow/common.tcl
source flow/chain_trace.tcl
set folder $::env(VIEWS_OUT)/scan_chains
set netlist [expr {[info exists ::env(FINAL_NETLIST)] ? $::env(FINAL_NETLIST) : "$::env(VIEWS_OUT)/$level.v"}]
set chains_stage [expr {[info exists ::env(CHAINS_STAGE)] ? $::env(CHAINS_STAGE) : "8_chains"}]
open_stage $build/$chains_stage.odb

set domains [register_clocks]
set commit [exec git rev-parse --short HEAD]

# timing names, which the netlist writes as escaped identifiers
proc timing_name {inst} { string map {\\ ""} [$inst getName] }

# scan cells of the final netlist, which repair may have resized since the chains were stitched
proc netlist_cells {path} {
    set cells {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {![string match { [SD][DL][FL]*} $line]} continue
        if {[regexp {^ (\w+) \\?(\S+) +\(} $line -> cell name]} { dict set cells $name $cell }
    }
    close $channel
    return $cells
}
set final_cells [netlist_cells $netlist]

# the element's cell in the final netlist, which must have the same function as the stitched one
proc final_cell {name stitched} {
    global final_cells
    if {![dict exists $final_cells $name]} { error "$name of the chains is not in the final netlist" }
    set cell [dict get $final_cells $name]
    if {[regsub {x\w+$} $cell ""] ne [regsub {x\w+$} $stitched ""]} {
        error "$name is $stitched in the chains and $cell in the final netlist"
    }
    return $cell
}

# the slice's segments, from its own lists
proc slice_segment {slice segment} {
    global slice_views
    set channel [open $slice_views/scan_chains/chain_$segment.txt]
    set rows {}
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string match kind\t* $line]} continue
        lassign [split $line \t] kind bit name cell clock polarity
        if {$kind in {flop lockup}} { lappend rows [list $kind "$slice/$name" $cell $clock $polarity] }
    }
    close $channel
    return $rows
}

file delete -force $folder
file mkdir $folder
set listed {}
foreach port [scan_inputs] {
    regexp {\[(\d+)\]} $port -> chain

    # elements in shift order: kind, instance, cell, clock, polarity
    set rows {}
    foreach element [trace_chain $port] {
        lassign $element kind object output
        switch $kind {
            flop - latch {
                set polarity [expr {[string match QN* $output] ? "inverting" : "non-inverting"}]
                set name [timing_name $object]
                lappend rows [list [expr {$kind eq "latch" ? "lockup" : "flop"}] $name \
                    [final_cell $name [[$object getMaster] getName]] [dict get $domains [$object getName]] $polarity]
            }
            slice {
                regexp {\d+} [[$object getMTerm] getName] segment
                lappend rows {*}[slice_segment [[$object getInst] getName] $segment]
            }
            port { set scan_out $object }
        }
    }

    set flops [llength [lsearch -all -index 0 $rows flop]]
    set latches [llength [lsearch -all -index 0 $rows lockup]]
    set inverting [llength [lsearch -all -index 4 $rows inverting]]
    set file chain_$chain.txt
    set channel [open $folder/$file w]
    puts $channel "# scan chain $chain of $level, written by flow/views_chains.tcl (make views, commit $commit)"
    puts $channel "# order and polarity from the stitched database ($chains_stage), cells from the final netlist"
    puts $channel "# $flops flops and $latches lockup latches from $port to $scan_out, $inverting elements inverting"
    puts $channel "# bit counts the flops from the scan input; a lockup latch holds no bit of its own"
    puts $channel "kind\tbit\tinstance\tcell\tclock\tpolarity"
    puts $channel "scan_in\t-\t$port\t-\t-\t-"
    set bit 0
    foreach row $rows {
        lassign $row kind name cell clock polarity
        puts $channel [join [list $kind [expr {$kind eq "flop" ? [incr bit] : "-"}] $name $cell $clock $polarity] \t]
    }
    puts $channel "scan_out\t-\t$scan_out\t-\t-\t-"
    close $channel
    lappend listed [join [list $chain $port $scan_out $flops $latches $inverting $file] \t]
}

# the index last, which make takes for the whole folder
set index [open $folder/chains.tsv w]
puts $index "chain\tscan_in\tscan_out\tflops\tlockup_latches\tinverting\tfile"
puts $index [join $listed \n]
close $index
puts "views: [llength [scan_inputs]] chain lists in $folder"
