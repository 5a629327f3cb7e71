# ----------------------------------------------------------------------
# 13_final.tcl    Fill, routed database, DEF, netlist and figures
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
# Files
# ----------------------------------------------------------------------

# The base layout of the metal-only change (13_final), or a speed
# grade's final layout (final), as the settings name it. Written before
# extraction, which drops the router's patches.
write_db      $flow_dir/$final_stage.odb.tmp
write_def     $flow_dir/$final_stage.def
write_verilog $flow_dir/$final_stage.v
file rename -force $flow_dir/$final_stage.odb.tmp $flow_dir/$final_stage.odb

# A final layout's chain report is the stitch stage's
if {$final_stage eq "final"} {
  file copy -force $flow_dir/scan_chains.rpt $flow_dir/final.scan_chains.rpt
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

source flow/figures.tcl
layout_figures $final_stage
