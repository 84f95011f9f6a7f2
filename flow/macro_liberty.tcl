# run-time copies of the SRAM Liberty for sign-off's power: every internal power table and the leakage
# set to zero, timing as it is. the platform's tables charge 1.345 pJ a clock edge, about 2.4 mW a clock
# pin at 900 MHz, and the specification's SRAM power stands instead, added by sign-off.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set out [lindex $argv 0]
file mkdir $out

foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
    set channel [open $platform/lib/NLDM/$macro.lib]
    set lines [split [read $channel] \n]
    close $channel

    set depth 0
    set power_depth -1
    set tables 0
    set kept {}
    foreach line $lines {
        if {$power_depth < 0 && [regexp {^\s*internal_power\s*\(} $line]} { set power_depth $depth }
        if {$power_depth >= 0 && ![regexp {^\s*index_} $line] && [regexp {"} $line]} {
            # each number between quotes is an energy
            regsub -all {(?:-?\d+\.?\d*(?:[eE][-+]?\d+)?)(?=[^"]*"(?:[^"]*"[^"]*")*[^"]*$)} $line 0 line
            incr tables
        }
        regsub {^(\s*cell_leakage_power\s*:\s*)[-\d.eE+]+} $line {\10} line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$power_depth >= 0 && $depth <= $power_depth} { set power_depth -1 }
        lappend kept $line
    }

    set channel [open $out/$macro.lib w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "$macro: $tables power table lines set to zero"
}
