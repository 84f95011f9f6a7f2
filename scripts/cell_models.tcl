set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(OUTPUT)

# logic cells from their Liberty functions, every flavour
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_2\[0-2\]*.lib*]] {
    if {[string match *_SRAM_* $library]} continue
    yosys read_liberty -ignore_miss_func $library
}
yosys write_verilog -noattr $output.raw

# ports traced, internals not
# a model's internal wires would only add to the activity file, which the power analysis matches by pin.
set channel [open $output.raw]
set text [read $channel]
close $channel
set models {}
foreach module [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    set module "[string trim $module]\nendmodule"
    if {![regexp {module \S+\(([^)]*)\);} $module -> ports]} { error "a model without ports: [string range $module 0 60]" }
    set ports [lmap port [split $ports ,] { string trim $port }]
    set lines {}
    set quiet 0
    foreach line [split $module \n] {
        if {!$quiet && [regexp {^\s*(wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);} $line -> kind name] && $name ni $ports} {
            lappend lines "  /*verilator tracing_off*/"
            set quiet 1
        }
        if {$quiet && [string match endmodule* $line]} { lappend lines "  /*verilator tracing_on*/" }
        lappend lines $line
    }
    lappend models [join $lines \n]
}

# taps, fill and decap, which have no function, as empty modules, and the clock gates, whose Liberty
# gives no function, as a latch on the enable while the clock is low
set physical {}
set gates {}
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {MACRO ((?:TAPCELL|FILLER|DECAP)\S*)} $text] { dict set physical $name 1 }
    foreach {match name} [regexp -all -inline {MACRO (ICG\S*)} $text] { dict set gates $name 1 }
}
foreach name [lsort [dict keys $physical]] { lappend models "module $name;\nendmodule" }
foreach name [lsort [dict keys $gates]] {
    lappend models [join [list \
        "module ${name}(CLK, ENA, SE, GCLK);" \
        "  input CLK, ENA, SE;" \
        "  output GCLK;" \
        "  /*verilator tracing_off*/" \
        "  reg enable;" \
        "  always_latch if (!CLK) enable = ENA | SE;" \
        "  assign GCLK = CLK & enable;" \
        "  /*verilator tracing_on*/" \
        "endmodule"] \n]
}

set channel [open $output w]
puts $channel [join $models \n\n]
close $channel
file delete $output.raw
puts "cell models: [llength $models] modules in $output"
