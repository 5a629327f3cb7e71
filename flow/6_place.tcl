# ----------------------------------------------------------------------
# 6_place.tcl    Timing-driven placement and electrical repair
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 5_scan_stitch
read_constraints
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

require_constraints $flow_dir/6_place.check_setup.rpt

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Every port that switches meets a buffer first
buffer_ports -inputs -outputs

# scan_en is held by case analysis, so its tree is asked for by name
estimate_parasitics -placement
repair_design -case_ports

global_connect
require_supplies
write_stage 6_place
