# ----------------------------------------------------------------------
# 2_power_grid.tcl    Supply grid from M1 rails to the M9 pins
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 1_floorplan
read_constraints

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_top

# Rails on M1, doubled on M2 as the platform's own grid does
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins

# Straps over cells and macros alike; M5 lands on the macros' M4 pins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# M6 and M8 both run across, so sparse M7 straps join them. The mesh
# above holds the block pins.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 1.0 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 2.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 2.0 -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------

require_supplies
foreach net {VDD VSS} { check_power_grid -net $net }
write_stage 2_power_grid
