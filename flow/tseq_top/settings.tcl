# libraries
# synthesis maps to RVT and LVT. SLVT is read for the port buffers and for setup repair, which swaps the
# cells of the paths that miss to their SLVT twins.
set vts {RVT LVT SLVT}
proc macro_cells {} { return {tseq_slice fakeram7_64x256 fakeram_256x64} }

# floorplan
# four slices stand in a row on the core's south edge with channels between them, a column on the west
# takes the TAP and the west pins, and a band along the north takes the shared logic and macros.
# every x is a multiple of 0.432 um, so the slices' pins fall on the top's M5 tracks.
namespace eval slice { source flow/tseq_slice/settings.tcl }
set slice_width $slice::die_width
set slice_height $slice::die_height
set channel 10.368
set west_column 12.096
set east_column 5.184
set north_band 64.8
# a band under the slices holds a buffer for every pe port, which must not meet a slice pin bare. it is
# the slices' keep-out of 2.16 um and four rows below it.
set south_band 3.24
set site asap7sc7p5t
set core_margin_x 0.864
set core_margin_y 1.08
set core_width [expr {$west_column + 4 * $slice_width + 3 * $channel + $east_column}]
set core_height [expr {$south_band + $slice_height + $north_band}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set utilization_limits {0.40 0.75}
set max_channel 12.0

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# macros
# each pair of SRAMs faces the logic between its two banks: the staging pair the stream input and
# distribution, the log pair the merge. macros stand below the north port band.
set port_band 8.64
set pair_gap 20.088
set staging_left 21.6
set log_right_margin 10.368
set macro_halo_x 2.0
set macro_halo_y 2.16
set macro_orientations {tseq_slice {R0 R0 R0 R0} fakeram7_64x256 {MY R0} fakeram_256x64 {MY R0}}
set macro_grid {tseq_slice {0.432 0.001} fakeram7_64x256 {0.001 2.16} fakeram_256x64 {0.001 2.16}}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer M5
set pin_reference signoff/reference/tseq_top_1_1.def
set west_pin_layer M4
set pin_size {0.024 0.192}
set west_pin_size {0.192 0.024}
set track_offset 0.012
set track_pitch 0.048
set west_track_offset 0.012
set west_pin_tracks 6
proc west_pins {} {
    set order {tck tap_trst_n tap_tms_i tap_tdi_i tap_tdo_o tap_tdo_oe_o scan_en_i}
    for {set chain 0} {$chain < 32} {incr chain} { lappend order "scan_in_i\[$chain\]" "scan_out_o\[$chain\]" }
    return $order
}

# port flop bands: name, core edge, depth, ports
set port_bands {
    north north 8.64 {vs_* axi_*}
}

# the top's side of the slices' north ports in the flow: 500 ps less the slice view's setup arc of about
# 15 ps at the inputs, and at the outputs 500 ps with the slice's clock-to-output arc of at most 335 ps
set slice_north_pins {{rst_n vec_*_i* cfg_*_i* mbist_start_i} {vec_credit_o* cfg_ack_o cfg_rdata_o* flog_*_o* evt_*_o mbist_done_o mbist_fail_o*}}
set slice_north_input_bound 480.0
set slice_north_output_bound 820.0

# port buffers and their bands: name, core edge, depth, ports
# every port gets a buffer of its own, and those of the pe ports stay in the rows under the slices. the
# pe ports' buffers are SLVT, and held through repair, so that no hold cell stands among them.
set port_buffers 1
set port_buffer_cell BUFx2_ASAP7_75t_R
set slvt_port_buffers {pe*}
set slvt_port_buffer_cell BUFx2_ASAP7_75t_SL
set buffer_bands {
    pe south 1.08 {pe*}
}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
# the mesh carries each slice's 27 mA from the bumps down to the slice's M6 pins. its pitches keep the
# static drop at the slices within the top's 2.0%.
set m7_width 0.544
set m7_spacing 0.64
set m7_pitch 2.7
set m7_offset 1.0
set m8_width 1.6
set m8_spacing 1.4
set m8_pitch 6.0
set m8_offset 2.0
set m9_width 1.6
set m9_spacing 1.4
set m9_pitch 6.0
set m9_offset 2.0

# scan chains
# segments are cut from flops taken in vertical strips, alternately up and down.
set scan_segments 32
set scan_strip_width 5.4

# global placement
set place_density 0.55

# spare cells
# the top is sparse, so its clusters are many and hold the base mix alone. the grid's columns fall on
# the slices' middles and the channels, its rows every 64 cell rows from the south band, and every
# other row is shifted by half a pitch, which leaves no point more than 17.3 um from a grid point. grid
# points on the slices and SRAMs move to the nearest rows, and grid points are taken only while they
# reach cells that no cluster reaches yet. the channels alone leave the pe port buffers under the
# middle of a slice out of reach, so a cluster is anchored in the south band under each slice.
set spare_pitch [list [expr {($slice_width + $channel) / 2}] 17.28]
set spare_origin [list [expr {$west_column + $slice_width / 2}] [expr {($south_band - $macro_halo_y) / 2}]]
set spare_stagger 1
set spare_keep_grid 0
set spare_anchors {}
foreach column {0 1 2 3} {
    lappend spare_anchors [list [expr {[lindex $spare_origin 0] + $column * ($slice_width + $channel)}] [lindex $spare_origin 1]]
}
# every row is covered in full, not only where global placement put cells, since the tree, repair and
# the scan hops to the spare flops put buffers in the channels, columns and gaps of the north band later
set spare_cover_below $core_height
set spare_reach 18.0
set spare_bound 20.0
set spare_share {1.5 4.0}
# the tree, hold repair and routing add about a third of the cells after placement (23,695 routed cells
# in 1.2), so the placed share is held to these bounds, which leave the routed level within spare_share
set spare_share_placed {1.9 5.3}
set spare_mix {
    inv INVx1_ASAP7_75t_R 1
    buf BUFx2_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 1
    nor2 NOR2x1_ASAP7_75t_R 1
    and2 AND2x2_ASAP7_75t_R 1
    or2 OR2x2_ASAP7_75t_R 1
    {xor2 xnor2} {XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R} 1
    {aoi21 oai21} {AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R} 1
    {aoi22 oai22} {AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R} 1
    dff SDFHx1_ASAP7_75t_R 1
}
set spare_ties {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spare_clock clk
# clusters by the AXI bridge, in reach of at least this many axi_clk registers, hold a second flop on it
set spare_second_clock {axi_clk axi_aclk}
set spare_second_clock_registers 10

# clock tree
# the tree is bounded to the skew that the port registers may have against the mean. each SRAM is
# clocked ahead of the registers by sram_lead. every macro is hung on the tree through a buffer of
# about macro_buffer_delay, which must be strong, since each SRAM clock pin loads 25 fF.
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_max_skew 25.0
set cts_cluster_size 20
set cts_cluster_diameter 20
set sram_lead 50.0
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set macro_buffer_delay 40.0
set root_tap 0
set slice_clock_delay BUFx4_ASAP7_75t_R
# the slices' registers stand behind the top's, which the south inputs' setup welcomes; each slice's clock
# buffer is sized to the aim. the aim counts a slice by its view's clock latency, about 9 ps under its
# registers' mean insertion. a slice's branch is mostly wire, so it stands later against the top's
# registers at the fast corner than at the slow one, and sizing its buffer does not change that: on the
# routed top with this lag the slices stood 6.1 to 11.2 ps behind at the fast corner, and with a lag of
# 6 ps still 5.7 to 12.1 ps (run 027).
set slice_lag 12.0
set slice_clock_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set axi_tolerance 20.0
# on the routed top, each slice's registers stand at most this far behind the top's at the fast corner,
# and each SRAM's clock buffer is sized again to its lead. held to 7 ps, 1 ps inside the slice's 8 ps hold
# margin, the slices stood 1 to 3 ps ahead of the top's registers at the slow corner and the sample inputs
# missed setup by 19.4 ps (run 027), so the bound is the largest offset that the 2.0 top measured, and
# the sample inputs' hold in context is read by sign-off instead.
set slice_fast_offset 11.0
set macro_clock_sizes {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# spare flops in the channels, columns and south band are hung on the tree after it is built, on a leaf
# net within spare_leaf_reach or else through a buffer beside a tap. their long wires' placement
# estimate runs above the extracted delay, so the buffered ones are aimed spare_clock_aim behind the mean.
set spare_hung_below [expr {$south_band + $slice_height}]
set spare_leaf_reach 40.0
set spare_clock_buffer BUFx4_ASAP7_75t_R
set spare_clock_delay 25.0
set spare_clock_aim 40.0
set spare_aim_per_um 0.35
# on the routed top, a far spare flop more than spare_window from the register mean at either corner takes
# another buffer size
set spare_window 10.0
set spare_clock_sizes $slice_clock_sizes
# a far spare flop more than spare_long_wire from its buffer takes one of the strong sizes, since a
# BUFx4 left 60.8 ps of clock slew at the end of 123 um (run 021)
set spare_long_wire 100.0
set spare_long_sizes {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# repair
set setup_margin 0.0
# the top's hold repair takes the hold cells, which give over twice the delay of a plain buffer for
# their area, since its input budgets leave room for their slow-corner delay. hold is repaired to the
# top's goal of +8 ps and not beyond, because sign-off read the routed top's hold about 2 ps above the
# flow's (run 027), and the padding costs the south outputs' setup and the hold buffers' share of area.
set hold_margin 8.0
set repair_dont_use {}

# routing
# every signal layer keeps 15% of its tracks for the router's detours. the slice's quarter would leave
# the slices' north pin rows over their capacity on M4 and M6.
set global_route_layers M2-M7
set global_route_adjustment 0.15
# the routed top's worst hold paths are the AXI inputs into their hold registers, which sign-off reads
# a little tighter than the flow, so hold is repaired to 8 ps, never at the cost of setup below 15 ps
set eco_hold_margin 8.0
set eco_setup_floor 15.0
# the north inputs' hold read again with the constraints read after extraction, as sign-off reads them.
# that session still takes one reference register for both corners, where sign-off takes the one nearest
# the mean at each, and read vs_data_i[137] 0.7 ps above sign-off (run 028), so the margin is 9 ps.
set eco_port_inputs {vs_* axi_*}
set eco_port_hold_margin 9.0
set eco_port_hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
