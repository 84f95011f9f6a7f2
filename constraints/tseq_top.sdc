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
    default { error "tseq_top.sdc: unknown mode $mode" }
}
set tck_period 20000.0

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# axi clock
# the chip's clock generator divides the core clock by two with rising edges aligned, and passes the
# shift clock undivided and in phase.
if {$mode eq "shift"} {
    create_clock -name axi_clk -period $core_period [get_ports axi_aclk]
} else {
    create_generated_clock -name axi_clk -divide_by 2 -source [get_ports clk] [get_ports axi_aclk]
}

# tap clock
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 33.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# test mode and scan enable
if {!$scan_free} {
    set scan_mode_cells [get_cells -hierarchical *u_tap*scan_mode_reg*]
    if {[llength $scan_mode_cells] != 1} {
        error "tseq_top.sdc: expected one scan_mode_reg flop in u_tap, found [llength $scan_mode_cells]"
    }
    set scan_mode_pin [get_pins -of_objects $scan_mode_cells -filter "direction == output"]
    set scan_mode [expr {$mode in {shift capture} ? 1 : 0}]
    if {[string match *QN [get_full_name $scan_mode_pin]]} { set scan_mode [expr {1 - $scan_mode}] }
    # scan_mode is the TAP's SCAN register, which holds its value within a mode; the flop drives QN, so
    # the pin's value is inverted there
    set_case_analysis $scan_mode $scan_mode_pin
    # scan_en_i is low in func, capture and bist. in shift it is timed as data, since it falls after
    # the last shift pulse and must settle before the capture pulse
    if {$mode ne "shift"} {
        set_case_analysis 0 [get_ports scan_en_i]
        # with scan_en_i low the chain inputs reach only unselected scan inputs of the flops, so they are
        # held too, and their budget from the falling edge applies in shift alone
        set_case_analysis 0 [get_ports scan_in_i*]
    }
} else {
    # the layout flow leaves the scan enable free so that the shift paths get hold repair. its setup
    # belongs to shift mode at 10 ns, and is not timed at the func period.
    set_false_path -setup -from [get_ports scan_en_i]
}

# slice record lane bits
# each slice ties the lane bit of its two record slots (0 in slot 0, 1 in slot 1), and its timing view
# carries these pins without arcs, so the top's record registers behind them are held constant here too.
set_case_analysis 0 [get_pins {u_slice*/flog_rec0_o[61]}]
set_case_analysis 1 [get_pins {u_slice*/flog_rec1_o[61]}]

# drive and load
if {!$for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAMs have one view for every corner, so they take the wider derate
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set tck_outside [at_mean_arrival tck]

# pin electronics, south edge, straight to the slice pins
set pe_budget 720.0
set pe_inputs [get_ports {pe*_data_i* pe*_dclk_i*}]
set pe_outputs [get_ports {pe*_fail_o* pe*_lock_o}]
set_input_delay {*}$core_outside -max $pe_budget $pe_inputs
set_input_delay {*}$core_outside -min 0.0 $pe_inputs
set_output_delay {*}$core_outside -max $pe_budget $pe_outputs
set_output_delay {*}$core_outside -min 0.0 $pe_outputs

# vector stream, north edge
set vs_budget 500.0
set_input_delay {*}$core_outside -max $vs_budget [get_ports vs_*_i*]
set_input_delay {*}$core_outside -min 0.0 [get_ports vs_*_i*]
set_output_delay {*}$core_outside -max $vs_budget [get_ports vs_ready_o]
set_output_delay {*}$core_outside -min 0.0 [get_ports vs_ready_o]

# axi4-lite, north edge
set axi_budget 1000.0
set axi_inputs [get_ports {axi_aresetn axi_*_i*}]
set axi_outputs [get_ports axi_*_o*]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# core reset
# rst_n is asserted asynchronously and released through the reset synchronizer, so it has a bound of one
# mission period to the synchronizer's clear pins and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $mission_period
set_false_path -hold -from [get_ports rst_n]

# jtag, west edge
# tms and tdi are sampled at the rising edge of tck, so the tester drives them after the falling edge
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_outside -clock_fall -max $tap_budget [get_ports tap_*_i*]
set_input_delay {*}$tck_outside -clock_fall -min 0.0 [get_ports tap_*_i*]
set_input_delay {*}$tck_outside -max $tap_budget [get_ports tap_trst_n]
set_input_delay {*}$tck_outside -min 0.0 [get_ports tap_trst_n]
set_output_delay {*}$tck_outside -max $tap_budget [get_ports tap_*_o]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tap_*_o]

# scan, west edge
# the tester applies scan_in_i after the falling edge of clk and scan_en_i after the rising edge. the
# layout flow times the chain inputs from the rising edge at the mission period, which leaves them less
# than shift mode does.
set scan_budget [expr {0.4 * $core_period}]
set scan_in_edge [expr {$scan_free ? {} : {-clock_fall}}]
set_input_delay {*}$core_outside {*}$scan_in_edge -max $scan_budget [get_ports scan_in_i*]
set_input_delay {*}$core_outside {*}$scan_in_edge -min 0.0 [get_ports scan_in_i*]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en_i]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en_i]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out_o*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out_o*]

# tck and core crossings
# every crossing passes a two-flop synchronizer. the bound keeps each word's bits within one core period
# of each other, so the synchronizer sees them settle together, and the hold check has no meaning there.
# the bound is the mission period in every mode.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $mission_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $mission_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
