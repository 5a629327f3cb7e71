# ----------------------------------------------------------------------
# 12_eco.tcl    Hold and SRAM clock leads on extracted wires
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 11_detail_route $both_corners
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
set_dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]

# ----------------------------------------------------------------------
# Routed figures
# ----------------------------------------------------------------------

set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_options
reread_sdc
report_corners "routed"
report_sram_leads "routed" $flow_dir/12_eco.sram_clock_before.rpt

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

# Global-route parasitics read the register trees slower than the
# extraction does, so hold that looked padded there can fall short here.
# The guard band covers the extraction's spread against sign-off's and a
# rebuild's placement.
set before [llength [[ord::get_db_block] getInsts]]
source $::env(ROUTED_REPAIR_HOOK)
routed_repair $hold_guard $extract_options \
  [list -or_seed $route_seed -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top]
puts "routed repair: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"

extract_parasitics -for_timing {*}$extract_options
reread_sdc
report_corners "routed repair"
report_slvt "routed repair"
# A miss keeps its database for a look
if {[catch {
  report_sram_leads "routed repair" $flow_dir/12_eco.sram_clock.rpt 1
  require_hold $hold_floor
} message]} {
  write_db $flow_dir/12_eco.failed.odb
  error $message
}

check_placement -verbose
global_connect
require_supplies
write_stage 12_eco
