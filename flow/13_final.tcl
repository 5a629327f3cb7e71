# ----------------------------------------------------------------------
# 13_final.tcl    Fill, base database, DEF, netlist and figures
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 12_eco $both_corners
set ::clock_tree_built 1
read_modes

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Every gap in every row is filled; the taps stay where they are. The
# density strips beside the pin edges only guide placement, and fill
# would leave them empty and cut the rows' wells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
require_supplies
foreach net {VDD VSS} { check_power_grid -net $net }

# ----------------------------------------------------------------------
# Base files
# ----------------------------------------------------------------------

# The base layout of the metal-only change. Written before extraction,
# which drops the router's patches.
write_db      $flow_dir/13_final.odb.tmp
write_def     $flow_dir/13_final.def
write_verilog $flow_dir/13_final.v
file rename -force $flow_dir/13_final.odb.tmp $flow_dir/13_final.odb

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

source flow/figures.tcl
layout_figures 13_final
