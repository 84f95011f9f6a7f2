source flow/common.tcl
open_stage $build/3_pins.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 for the top's own rows, and the M7 to M9 mesh over the whole block
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias from M6 to M7 at the default pitch stand closer than the deck allows, and so do those from M8 to M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, whose M6 straps are their supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tseq_slice -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# staging and log SRAMs, whose M4 rails meet the M5 stripes
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {2.0 2.16}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_supplies
save_stage 4_grid
