# ----------------------------------------------------------------------
# 6_place.tcl    Timing-driven placement and electrical repair
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 5_scan_stitch
read_constraints
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

require_constraints $flow_dir/6_place.check_setup.rpt

# ----------------------------------------------------------------------
# Read path of the reference channels
# ----------------------------------------------------------------------

# Fences across the channels' mouths hold the read path and keep the
# array out (flow/read_fence.tcl); a query that finds no register stops
# the stage
source flow/read_fence.tcl
fence_read_path

source flow/array_fence.tcl
fence_array
global_placement -timing_driven -density $place_density -random_seed $place_seed
release_array_fence 6_place

# Every port that switches meets a buffer first
buffer_ports -inputs -outputs

# scan_en is held by case analysis, so its tree is asked for by name
estimate_parasitics -placement
repair_design -case_ports

global_connect
require_supplies
write_stage 6_place
