source flow/common.tcl
open_stage $build/3_pins.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 stripes and M6 straps
# the M6 straps are the slice's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register-file banks, whose M4 rails meet M5 stripes of their own
# each bank draws its 2 mW through its thin M4 rails, which the core's stripes cross only twice. the
# grid's halo is half the keep-out, so that the rails of the rows next to a bank keep their vias.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 0.54}
add_pdn_stripe -grid banks -layer M5 -width $m5_width -spacing $m5_spacing -pitch $bank_m5_pitch -offset $bank_m5_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_supplies
save_stage 4_grid
