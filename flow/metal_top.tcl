source flow/common.tcl
open_stage $::env(START_DB) 1 {slow fast} 1
file mkdir $build/reports
source flow/eco_common.tcl
source flow/metal_common.tcl

check_base $::env(BASE_DIGEST) $::env(BASE_GDS)
record_base
set_global_routing_layer_adjustment $global_route_layers $global_route_adjustment
global_route -start_incremental

# a spare flop on a clock, by distance and by its clock arrival against the register it joins
# each picosecond of arrival counts as much as half a micron of wire.
proc take_flop {clock near function} {
    set target [clock_arrival [get_pins [$near getName]/CLK] slow]
    lassign [middle [list $near]] x y
    set best {}
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_c\d\d_dff_\d+$} [$inst getName]] || ![spare_free $inst]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [clock_root $net] ne $clock} continue
        lassign [middle [list $inst]] sx sy
        set far [expr {abs($sx - $x) + abs($sy - $y)}]
        set arrival [clock_arrival [get_pins [$inst getName]/CLK] slow]
        set cost [expr {$far + 0.5 * abs($arrival - $target)}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $inst $far $arrival] }
    }
    if {![llength $best]} { error "spares: no free flop on $clock left" }
    lassign $best cost inst far arrival
    dict set ::used [$inst getName] [list dff $function]
    puts [format "spares: %s takes %s, %.1f um from %s, clock at %.1f ps against %.1f ps" $function [$inst getName] $far \
        [$near getName] $arrival $target]
    return $inst
}

# a spare flop's D on a net; its output stays on the chain, and its complement is what the register holds
proc use_flop {inst net} {
    $inst setDoNotTouch 0
    rewire [$inst findITerm D] $net
    $inst setDoNotTouch 1
    set out [pin_net $inst QN]
    touch $out
    return $out
}

proc driver_cell {net master} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "eco: [$net getName] has no driver" }
    return [cell_of [[$driver getInst] getName] $master]
}

proc near_of {cells} { return [middle [lmap name $cells { cell_of $name }]] }

# revision bits
# each bit's loads move from the tie that drives them to its partner of the other value
proc flip_revision {cell value} {
    set high [cell_of "$cell.u_tie_high" TIEHI*]
    set low [cell_of "$cell.u_tie_low" TIELO*]
    set driving [expr {$value ? $low : $high}]
    set partner [expr {$value ? $high : $low}]
    set from [lindex [$driving getITerms] [lsearch -exact [lmap i [$driving getITerms] { $i isOutputSignal }] 1]]
    set to [lindex [$partner getITerms] [lsearch -exact [lmap i [$partner getITerms] { $i isOutputSignal }] 1]]
    set bit [$from getNet]
    set spare [$to getNet]
    if {[llength [$bit getITerms]] < 2} { error "eco: $cell does not drive its bit from [$driving getName]" }
    foreach inst [list $driving $partner] { $inst setDoNotTouch 0 }
    foreach net [list $bit $spare] { if {$net ne "NULL"} { $net setDoNotTouch 0; touch $net } }
    $from disconnect
    if {$spare ne "NULL"} { $to disconnect; $from connect $spare }
    $to connect $bit
    foreach inst [list $driving $partner] { $inst setDoNotTouch 1 }
    set bit_name [string map {\\ ""} $cell]
    dict set ::used [$partner getName] [list revision "$bit_name, now $value"]
    puts "revision: $bit_name reads $value from [$partner getName]"
}
flip_revision {u_axi.u_regs.g_rev_id\[0\].u_revision} 1
flip_revision {u_tap.g_rev_idcode_version\[28\].u_revision} 0
flip_revision {u_tap.g_rev_idcode_version\[29\].u_revision} 0
flip_revision {u_tap.g_rev_idcode_version\[30\].u_revision} 1

# core registers: write data bit 4 and IRQ_STATUS bit 4
# the nets are those of bit 3 and of the BIST controller in the signed-off top, which the base check holds.
set status3 [cell_of {u_regs.irq_status_o\[3\]$_SDFF_PP0_} SDFH*]
set status3_gate [driver_cell [pin_net $status3 D] OA331*]
set not_clearing [pin_net $status3_gate B2]
set core_reset [pin_net [cell_of {u_core_reset.stage2$_DFF_PN0_} DFFASRHQN*] QN]
set run [cell_of {u_bist.run_o$_SDFFE_PP0P_} SDFH*]
set run_gate [driver_cell [pin_net $run D] AO32*]
set not_all_done [pin_net $run_gate A1]
driver_cell $not_all_done OR5*
set write_data4 [pin_net [cell_of {_13833_} INV*] Y]
if {[pin_net [cell_of {_13833_}] A] ne [pin_net [cell_of {u_axi.u_bridge.creq_wdata_o\[4\]$_SDFFE_PP0P_}] QN]} {
    error "eco: _13833_ does not invert the bridge's write data bit 4"
}

set wdata3 [cell_of {u_regs.wdata_q\[3\]$_DFF_P_} SDFH*]
set wdata4 [take_flop clk $wdata3 "u_regs.wdata_q\[4\]"]
set wdata4_low [use_flop $wdata4 $write_data4]
set status4 [take_flop clk $status3 "u_regs.irq_status_o\[4\]"]
set status4_low [pin_net $status4 QN]

lassign [middle [list $status3 $run]] x y
set not_finished [use_gate [take_spare or2 $x $y "BIST finished, complement"] [list A [pin_net $run QN] B $not_all_done] eco13_not_finished]
lassign [middle [list $status3]] x y
set clear4 [use_gate [take_spare nor2 $x $y "IRQ_STATUS bit 4 clear"] [list A $not_clearing B $wdata4_low] eco13_irq4_clear]
set not_kept [use_gate [take_spare or2 $x $y "IRQ_STATUS bit 4 kept, complement"] [list A $status4_low B $clear4] eco13_irq4_not_kept]
set next4 [use_gate [take_spare aoi21 $x $y "IRQ_STATUS bit 4 next state"] [list A1 $not_finished A2 $not_kept B $core_reset] eco13_irq4_next]
use_flop $status4 $next4

# core read data bit 4
set read3 [cell_of {u_regs.cresp_rdata_o\[3\]$_DFF_P_} SDFH*]
set read3_gate [driver_cell [pin_net $read3 D] AO221*]
set reading [pin_net $read3_gate A1]
set not_status [pin_net $status3_gate B2]
set not_status [pin_net [driver_cell $not_status OR3*] A]
set read4 [cell_of {u_regs.cresp_rdata_o\[4\]$_DFF_P_} SDFH*]
lassign [middle [list $read4]] x y
set status_bit [use_gate [take_spare nor2 $x $y "IRQ_STATUS bit 4 read select"] [list A $not_status B $status4_low] eco13_irq4_selected]
set status_read [use_gate [take_spare and2 $x $y "IRQ_STATUS bit 4 read"] [list A $reading B $status_bit] eco13_irq4_read]
set read4_next [use_gate [take_spare or2 $x $y "core read data bit 4"] [list A [pin_net $read4 D] B $status_read] eco13_read4_next]
rewire [$read4 findITerm D] $read4_next

# IRQ_ENABLE bit 4 on axi_clk
# bit 3 loads its write data under the load term, which reset also raises, and keeps its value otherwise.
set enable3 [cell_of {u_axi.u_regs.irq_enable\[3\]$_DFFE_PP_} SDFH*]
set enable3_gate [driver_cell [pin_net $enable3 D] AO32*]
set load [pin_net $enable3_gate A1]
set not_load [pin_net $enable3_gate B2]
set axi_ready [pin_net [driver_cell [pin_net $enable3_gate A2] BUF*] A]
set hold4 [pin_net [cell_of {_14331_} INV*] Y]
if {[pin_net [cell_of {_14331_}] A] ne [pin_net [cell_of {u_axi.wdata_hold\[4\]$_DFFE_PP_}] QN]} {
    error "eco: _14331_ does not invert the AXI write data bit 4"
}
set enable4 [take_flop axi_aclk $enable3 "u_axi.u_regs.irq_enable\[4\]"]
set enable4_low [pin_net $enable4 QN]
lassign [middle [list $enable3]] x y
set not_written [use_gate [take_spare nand2 $x $y "IRQ_ENABLE bit 4 write value, complement"] [list A $axi_ready B $hold4] eco13_ien4_not_written]
set enable4_next [use_gate [take_spare oai22 $x $y "IRQ_ENABLE bit 4 next state"] \
    [list A1 $not_load A2 $not_written B1 $load B2 $enable4_low] eco13_ien4_next]
use_flop $enable4 $enable4_next

# AXI read data bit 4
set rdata3 [cell_of {u_axi.axi_rdata_o\[3\]$_DFFE_PP_} SDFH*]
set rdata3_term [driver_cell [pin_net [driver_cell [pin_net [driver_cell [pin_net $rdata3 D] AO32*] A1] AO221*] C] AO32*]
set rdata4 [cell_of {u_axi.axi_rdata_o\[4\]$_DFFE_PP_} SDFH*]
set rdata4_gate [driver_cell [pin_net $rdata4 D] AO32*]
lassign [middle [list $rdata4]] x y
set not_enable_read [use_gate [take_spare nand2 $x $y "IRQ_ENABLE read select, complement"] \
    [list A [pin_net $rdata3_term A1] B [pin_net $rdata3_term A2]] eco13_ien_not_read]
set enable_read [use_gate [take_spare nor2 $x $y "IRQ_ENABLE bit 4 read"] [list A $not_enable_read B $enable4_low] eco13_ien4_read]
set rdata4_word [use_gate [take_spare or2 $x $y "AXI read data bit 4"] [list A [pin_net $rdata4_gate A1] B $enable_read] eco13_rdata4_word]
rewire [$rdata4_gate findITerm A1] $rdata4_word

# interrupt output
set irq [cell_of {u_axi.u_regs.irq_o$_DFF_P_} SDFH*]
set irq_gate [driver_cell [pin_net $irq D] OA21*]
lassign [middle [list $irq]] x y
set raised [use_gate [take_spare nor2 $x $y "IRQ_STATUS bit 4 enabled"] [list A $status4_low B $enable4_low] eco13_irq4_raised]
set irq_terms [use_gate [take_spare or2 $x $y "interrupt terms"] [list A [pin_net $irq_gate A2] B $raised] eco13_irq_terms]
rewire [$irq_gate findITerm A2] $irq_terms

# routing of the changed nets
base_unchanged "rewiring"
global_route -end_incremental
set rerouted [route_touched]
detailed_route -output_drc $build/reports/eco13_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
check_supplies
base_unchanged "routing"
write_used $build/reports/spares_used.tsv
save_stage 12_eco

# slack of the new paths at both corners
stage_parasitics extracted
report_stage 12_eco
set report [open $build/reports/eco13_paths.txt w]
foreach inst [list $wdata4 $status4 $read4 $enable4 $rdata4 $irq] {
    foreach {corner direction} {slow max fast min slow min} {
        set path [lindex [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay $direction -scene $corner \
            -group_path_count 1] 0]
        puts $report [format "%s/D %s %s %.1f ps" [$inst getName] $corner $direction [get_property $path slack]]
    }
}
close $report
puts [read [set channel [open $build/reports/eco13_paths.txt]]][close $channel]
