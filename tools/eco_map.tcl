# ----------------------------------------------------------------------
# eco_map.tcl    Cone of a metal-only change onto spare cell types
# ----------------------------------------------------------------------

set cone     $::env(ECO_CONE)
set out      $::env(ECO_MAPPED)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set spares   $::env(ECO_SPARE_TYPES)

set_thread_count 1

# ----------------------------------------------------------------------
# Libraries, spare types only
# ----------------------------------------------------------------------

foreach group {SIMPLE INVBUF AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set_dont_use *
unset_dont_use $spares

# ----------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------

read_rtl -top eco_cone $cone
set_port_buffer -none
synthesize -goal area
write_netlist $out
report_cell_usage -flat
