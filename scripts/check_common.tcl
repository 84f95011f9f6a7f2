source flow/common.tcl
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]

# a line of the check's report, also kept in CHECK_REPORT when it is set
proc say {line} {
    puts $line
    if {[info exists ::env(CHECK_REPORT)]} {
        set channel [open $::env(CHECK_REPORT) a]
        puts $channel $line
        close $channel
    }
}

# a missed limit ends the run with 3, a check that cannot run with 2
proc check_fail {message} {
    global check_name
    say "$check_name: FAIL: $message"
    exit 3
}

proc check_error {message} {
    global check_name
    say "$check_name: ERROR: $message"
    exit 2
}

proc check_input {path} {
    if {![file readable $path]} { check_error "$path cannot be read" }
    return $path
}

# tap, fill and decap cells, which carry no logic
proc physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# a table of figures, one row a line, for the check of the other level or the record
proc write_rows {path header rows} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel [join $header \t]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}

# parasitics of a stage: placement, global_routing, extracted, or a SPEF file
proc check_parasitics {kind} {
    if {[string match *.spef $kind]} {
        read_spef [check_input $kind]
    } else {
        stage_parasitics $kind
    }
}

# clock arrival at a register's clock pin at one corner, in ps after the clock edge that triggers it,
# midway between early and late; empty if no clock reaches it
# a register behind an inverted clock is triggered by the clock's falling edge, which is taken off.
proc register_arrival {pin corner} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set pin_edge [expr {[regexp {^S?DFFL} [[$inst getMaster] getName]] ? "f" : "r"}]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach {match clock edge early late} [regexp -all -inline "\\((\\S+) (\\^|v)\\)\[^(\]*?$pin_edge (-?\[\\d.\]+):(-?\[\\d.\]+)" $text] {
        set offset [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
        return [expr {($early + $late) / 2.0 - $offset}]
    }
    return {}
}
