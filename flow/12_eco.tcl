# ----------------------------------------------------------------------
# 12_eco.tcl    Hold and SRAM clock leads on extracted wires
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 11_detail_route $both_corners
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

# ----------------------------------------------------------------------
# Routed figures
# ----------------------------------------------------------------------

set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_options
reread_sdc
report_corners "routed"
report_sram_leads "routed" $flow_dir/12_eco.sram_clock_before.rpt

# ----------------------------------------------------------------------
# SRAM lead trim
# ----------------------------------------------------------------------

# The chains were last sized on global-route parasitics, which read some
# leads up to 25 ps long. Each chain is sized to the aim again on the
# extraction, and its nets are routed anew.
set changed [tune_sram_leads "routed"]

if {[llength $changed]} {
  global_route -start_incremental

  # Only the delay buffers move
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_clock_delay_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  foreach root $changed {
    set nets [list [[$root findITerm A] getNet]]
    foreach buffer [sram_delay_chain $root] { lappend nets [[$buffer findITerm A] getNet] }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/12_eco.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
    -droute_time_limit $route_time_limit -verbose 1

  extract_parasitics -for_timing {*}$extract_options
  reread_sdc
  report_corners "lead trim"
  report_sram_leads "lead trim" $flow_dir/12_eco.sram_clock_trim.rpt
}

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

# Global-route parasitics read the register trees slower than the
# extraction does, so hold that looked padded there can fall short here.
# The guard band covers the extraction's spread against sign-off's and a
# rebuild's placement.
set before [llength [[ord::get_db_block] getInsts]]
source $::env(ROUTED_REPAIR_HOOK)
unset_dont_use $hold_delay_cells
set_dont_use $hold_barred_cells
routed_repair $routed_setup_margin $hold_guard $extract_options \
  [list -or_seed $route_seed -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top]
set_dont_use $hold_delay_cells
unset_dont_use $hold_barred_cells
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
