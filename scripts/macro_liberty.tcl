lassign $argv output source
set macros [lrange $argv 2 end]
if {$output eq "" || $source eq "" || ![llength $macros]} {
    puts stderr "usage: tclsh scripts/macro_liberty.tcl OUTPUT_FOLDER SOURCE_FOLDER MACRO..."
    exit 2
}

proc fail {message} {
    puts "macro_liberty: ERROR: $message"
    exit 2
}

# zeroed text of one view, with counts of what was changed
# the kit's views charge 1.345 pJ a clock edge and 0.13 mW of leakage, which would add to the specification's
# per-macro estimates. every number in the values of a power group, which may run over several lines, and
# the cell leakage are set to 0.
proc zero_power {text} {
    set stack {}
    set depth 0
    set in_values 0
    set groups 0
    set values 0
    set leakage 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
            lappend stack $group
            if {$group eq "internal_power"} { incr groups }
            if {$group eq "leakage_power"} { incr leakage }
        } elseif {[string match *\{* $line]} {
            lappend stack other
        }
        set power [expr {[lsearch -regexp $stack {^(internal_power|leakage_power)$}] >= 0}]
        if {$power && [regexp {^\s*values\s*\(} $line]} { set in_values 1 }
        if {$in_values} {
            set head ""
            set body $line
            regexp {^(\s*values\s*\()(.*)$} $line -> head body
            incr values [regsub -all {(-?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?)} $body 0 body]
            set line $head$body
            if {[string match *)* $body]} { set in_values 0 }
        }
        if {$power && [regsub {^(\s*value\s*:\s*)[-0-9.eE+]+} $line {\10} line]} { incr values }
        if {[regsub {^(\s*cell_leakage_power\s*:\s*)[-0-9.eE+]+} $line {\10} line]} { incr leakage }
        set closing [regexp -all {\}} $line]
        set opening [regexp -all {\{} $line]
        incr depth [expr {$opening - $closing}]
        for {set index 0} {$index < $closing} {incr index} { set stack [lrange $stack 0 end-1] }
        if {$depth < 0} { error "a closing brace without its group" }
        lappend lines $line
    }
    if {$depth != 0} { error "[expr {$depth}] groups are not closed" }
    if {$in_values} { error "a power table does not end" }
    return [list [join $lines \n] $groups $values $leakage]
}

# every figure left in a power group
proc power_figures {text} {
    set figures {}
    set stack {}
    set in_values 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
            lappend stack $group
        } elseif {[string match *\{* $line]} {
            lappend stack other
        }
        set power [expr {[lsearch -regexp $stack {^(internal_power|leakage_power)$}] >= 0}]
        if {$power && [regexp {^\s*values\s*\(} $line]} { set in_values 1 }
        if {$in_values} {
            regsub {^\s*values\s*\(} $line "" body
            lappend figures {*}[regexp -all -inline {\-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $body]
            if {[string match *)* $body]} { set in_values 0 }
        }
        if {$power && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> figure]} { lappend figures $figure }
        if {[regexp {^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)} $line -> figure]} { lappend figures $figure }
        for {set index 0} {$index < [regexp -all {\}} $line]} {incr index} { set stack [lrange $stack 0 end-1] }
    }
    return $figures
}

file mkdir $output
set written {}
foreach macro $macros {
    set views [lsort [concat [glob -nocomplain $source/$macro.lib] [glob -nocomplain $source/${macro}_*.lib]]]
    if {![llength $views]} { fail "no Liberty view of $macro in $source" }
    foreach view $views {
        set channel [open $view]
        set text [read $channel]
        close $channel
        if {![regexp "cell\\s*\\(\\s*\"?$macro\"?\\s*\\)" $text]} { fail "[file tail $view] holds no cell $macro" }
        if {[catch {zero_power $text} result]} { fail "[file tail $view]: $result" }
        lassign $result zeroed groups values leakage
        if {!$groups} { fail "[file tail $view] has no internal power, so its format is not the one expected" }
        set left [lsearch -all -inline -not -regexp [power_figures $zeroed] {^-?0*\.?0*$}]
        if {[llength $left]} { fail "[file tail $view] keeps power figures [lrange $left 0 3]" }
        set copy $output/[file tail $view]
        set channel [open $copy w]
        puts -nonewline $channel $zeroed
        close $channel
        lappend written $copy
        puts [format "%-24s %-28s internal power groups %2d, table values %3d, leakage figures %d, all now 0" $macro [file tail $view] $groups $values $leakage]
    }
}

# the copies must still read as Liberty
set script $output/read.tcl
set channel [open $script w]
foreach copy $written { puts $channel "read_liberty $copy" }
foreach macro $macros { puts $channel "if {!\[llength \[get_lib_cells */$macro\]\]} { puts \"MISSING $macro\" }" }
close $channel
if {[catch {exec sta -no_init -no_splash -exit $script 2>@1} log] || [regexp -line {^(MISSING .*|Error.*|\[ERROR.*)$} $log found]} {
    fail "the timer does not read the copies: [expr {[info exists found] ? $found : [lindex [split $log \n] end]}]"
}
puts "macro_liberty: PASS, [llength $written] views in $output"
