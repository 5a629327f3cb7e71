# ----------------------------------------------------------------------
# 10_global_route.tcl    Global route, repair on routed wires, antennas
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 9_post_cts $both_corners
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer

# M1 carries pins only, and M8 and M9 the supply
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The router's early end stops its extra rounds on a plateau of one or
# two tracks over the derated capacity; full rounds take them off
global_route -congestion_report_file $flow_dir/10_global_route.congestion.rpt -verbose \
  -congestion_iterations $route_congestion_rounds
estimate_parasitics -global_routing
reread_sdc
report_corners "global route"
report_slvt "global route"

# ----------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------

set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin 0
if {$electrical_repair_after_setup} { repair_design -case_ports }

# As after the tree, hold repair sees the SRAM leads at their aim
tune_sram_leads "global route"
unset_dont_use $hold_delay_cells
set_dont_use $hold_barred_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
unset_dont_use $hold_barred_cells
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/10_global_route.congestion.rpt
puts "global route repair: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"

estimate_parasitics -global_routing
report_corners "global route repair"
report_slvt "global route repair"
report_port_registers "global route repair"
report_sram_leads "global route repair" $flow_dir/10_global_route.sram_clock.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The technology LEF has no antenna rules, so the check is expected to
# find nothing and no diode is placed.
check_antennas -report_file $flow_dir/10_global_route.antenna.rpt

# ----------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------

check_placement -verbose
global_connect
require_supplies
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout slew cap} > $flow_dir/10_global_route.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout slew cap} > $flow_dir/10_global_route.hold.rpt
report_clock_skew -setup > $flow_dir/10_global_route.skew.rpt
report_clock_latency > $flow_dir/10_global_route.latency.rpt

write_stage 10_global_route
