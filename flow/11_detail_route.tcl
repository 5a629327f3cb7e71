# ----------------------------------------------------------------------
# 11_detail_route.tcl    Detailed route on the global guides
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 10_global_route $both_corners
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

detailed_route -output_drc $flow_dir/11_detail_route.drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
  -droute_time_limit $route_time_limit -verbose 1

check_antennas -report_file $flow_dir/11_detail_route.antenna.rpt

global_connect
require_supplies
write_stage 11_detail_route
