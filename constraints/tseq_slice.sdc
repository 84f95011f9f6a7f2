set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::sdc_mode]} { set mode $::sdc_mode }
set scan_free [expr {[info exists ::sdc_scan_free] && $::sdc_scan_free}]
set for_views [expr {[info exists ::sdc_for_views] && $::sdc_for_views}]

# mission period, which a timing study may set to another clock
set mission_period 1000.0
if {[info exists ::sdc_core_period]} { set mission_period $::sdc_core_period }
switch -- $mode {
    func - capture - bist { set core_period $mission_period }
    shift { set core_period 10000.0 }
    default { error "tseq_slice.sdc: unknown mode $mode" }
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set setup_uncertainty 33.0
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# test mode and scan enable
# scan_mode_i is 1 in shift and capture, and scan_en_i is low outside shift. the layout flow leaves both
# free, so that shift paths get hold repair beside the mission paths.
if {!$scan_free} {
    # scan_mode_i is the TAP's SCAN register, static within a mode
    set_case_analysis [expr {$mode in {shift capture} ? 1 : 0}] [get_ports scan_mode_i]
    # in shift scan_en_i is timed as data, since it falls after the last shift pulse and must settle
    # before the capture pulse
    if {$mode ne "shift"} {
        set_case_analysis 0 [get_ports scan_en_i]
        # with scan_en_i low the chain inputs reach only unselected scan inputs of the flops, so they are
        # held too, and their budget from the falling edge applies in shift alone
        set_case_analysis 0 [get_ports scan_in_i*]
    }
}

# drive and load
# timing views are written without the driving cells, since the view would count the driver into every arc.
if {!$for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the register file has one view for every corner, so it takes the wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pin electronics, south edge
# the top's tree reaches the slice's clock pin with its own latency error, and the slice's insertion delay
# is added in the top's view of these ports, so both sides are tightened by a latency margin. the minimum
# input delay takes the offset of the slices' registers from the top's at the fast corner (6.1 to 11.2 ps
# on the 2.0 top, runs, Release 2.0 layout) rather than half the setup margin, since every ps of margin
# costs the sample inputs setup in hold padding: a 12 ps margin left the top's sample inputs 13 ps short
# of setup, so the margin is 8 ps and the slice's sample inputs hold the rest alone.
set latency_margin 60.0
set hold_latency_margin 8.0
set pe_budget 720.0
set south_inputs [get_ports {pe_data_i* pe_dclk_i*}]
set south_outputs [get_ports {pe_fail_o* pe_lock_o}]
set_input_delay {*}$outside -max $pe_budget $south_inputs
set_input_delay {*}$outside -min [expr {0.0 - $hold_latency_margin}] $south_inputs
set_output_delay {*}$outside -max [expr {$pe_budget + $latency_margin}] $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# top interface, north edge
# every north port is registered on both sides of the boundary, and the top's flops stand next to the
# slice's north edge. the top's side takes 500 ps and the slice's 400 ps, and with the uncertainty and
# the latency margin the two take 993 ps of the period. the port delays leave the slice its 400 ps.
set north_slice_side 400.0
set north_budget [expr {$mission_period - $setup_uncertainty - $north_slice_side}]
set north_inputs [get_ports {rst_n vec_*_i* cfg_*_i* mbist_start_i}]
set north_outputs [get_ports {vec_credit_o* cfg_ack_o cfg_rdata_o* flog_*_o* evt_*_o mbist_done_o mbist_fail_o*}]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# scan, north edge
# the top's lockup latches pass the chain inputs after the falling edge of clk. the layout flow times
# them from the rising edge at the mission period, which leaves them less than shift mode does.
set scan_budget [expr {0.4 * $core_period}]
set scan_in_edge [expr {$scan_free ? {} : {-clock_fall}}]
set scan_controls [get_ports {scan_mode_i scan_en_i}]
set_input_delay {*}$outside -max $scan_budget $scan_controls
set_input_delay {*}$outside -min 0.0 $scan_controls
set_input_delay {*}$outside {*}$scan_in_edge -max $scan_budget [get_ports scan_in_i*]
set_input_delay {*}$outside {*}$scan_in_edge -min 0.0 [get_ports scan_in_i*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out_o*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out_o*]
