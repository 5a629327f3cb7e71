# ----------------------------------------------------------------------
# synth.tcl    Synthesis of cse_top at the slow corner
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Inputs from make
# ----------------------------------------------------------------------

set top        $::env(SYNTH_TOP)
set out        $::env(SYNTH_OUT)
set sdc        $::env(SYNTH_SDC)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set rtl_files  $::env(SYNTH_RTL)

set_thread_count $::env(THREADS)
file mkdir $out

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The combinational cells in the Vt flavors that make passes (LVT for the
# 1.0 GHz macro, so that SLVT stays with timing repair in the layout;
# LVT and SLVT for a speed grade, where gatesyn takes SLVT where timing
# asks for it), and the flops in LVT. The first file sets picoseconds and
# femtofarads. Macros come last.
set vt_flavors [expr {[info exists ::env(SYNTH_VT_FLAVORS)] ? $::env(SYNTH_VT_FLAVORS) : "LVT"}]
foreach vt $vt_flavors {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, SDF* are swapped in after the floorplan,
# and the fractional sizes crowd the pins as the platform notes.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Defines of the product's settings, such as its row count
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$defines {*}$rtl_files
set_reset_inputs {rst_core_n rst_fab_n}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

read_sdc -read_dir /opt/signoff $sdc

# Instantiated gates stay, also those that the logic holds open
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset bypass select stays as drawn, so case analysis can cut it
set_dont_touch [get_cells -hierarchical {*u_pin_invert *u_mode_invert *u_bypass}]

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/cse_top.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_results > $out/results.rpt
