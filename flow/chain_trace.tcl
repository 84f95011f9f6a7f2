proc is_buffer {inst} { return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]] }
proc is_inverter {inst} { return [regexp {^INV[^_]*_ASAP7} [[$inst getMaster] getName]] }

# the one scan element that a net feeds, through buffers and inverters: a scan flop's SI, a lockup latch,
# a slice's scan input or a scan output port
# setup repair can carry a scan hop through a functional inverter and a new one, so inverters are
# followed too, and an element reached through an odd number of them would invert the chain
proc next_element {net} {
    set found {}
    set pending [list [list $net 0]]
    set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current inverted
        if {[dict exists $visited [$current getName]]} continue
        dict set visited [$current getName] 1
        foreach term [$current getBTerms] {
            if {[string match scan_out_o* [$term getName]]} { lappend found [list port [$term getName] $inverted] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
                lappend pending [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[is_inverter $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {!$inverted}]] }
            } elseif {$pin eq "SI" && [regexp {^SDF} $master]} {
                lappend found [list flop $inst $inverted]
            } elseif {$pin eq "D" && [regexp {^DLL} $master]} {
                lappend found [list latch $inst $inverted]
            } elseif {$master eq "tseq_slice" && [string match scan_in_i* $pin]} {
                lappend found [list slice $iterm $inverted]
            }
        }
    }
    if {[llength $found] != 1} { error "[$net getName] feeds [llength $found] scan elements" }
    lassign [lindex $found 0] kind object inverted
    if {$inverted} { error "[$net getName] reaches its scan element through an odd number of inverters" }
    return [list $kind $object]
}

# the one connected output of a scan element
proc element_output {inst} {
    set outputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $outputs] != 1} { error "[$inst getName] drives [llength $outputs] nets" }
    return [lindex $outputs 0]
}

# the elements of the chain from a scan input port, in shift order, each {KIND OBJECT OUTPUT_PIN}:
# flop and latch with their instance, slice with its scan input's iterm, and last the scan output port.
# a slice's segment counts as one element here.
proc trace_chain {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set elements {}
    set seen {}
    while 1 {
        lassign [next_element $net] kind object
        switch $kind {
            flop - latch {
                if {[dict exists $seen [$object getName]]} { error "the chain from $port passes [$object getName] twice" }
                dict set seen [$object getName] 1
                set output [element_output $object]
                lappend elements [list $kind $object [[$output getMTerm] getName]]
                set net [$output getNet]
            }
            slice {
                lappend elements [list slice $object {}]
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> segment
                set net [[[$object getInst] findITerm "scan_out_o\[$segment\]"] getNet]
            }
            port {
                lappend elements [list port $object {}]
                return $elements
            }
        }
    }
}

# clock of every register, by database name
proc register_clocks {} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -cells] { dict set clocks [odb_name $cell] [get_name $clock] }
    }
    return $clocks
}

# the scan input ports of the level, in index order
proc scan_inputs {} {
    lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
        expr {[string match scan_in_i* [$term getName]] ? [$term getName] : [continue]}
    }]
}
