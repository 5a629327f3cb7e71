# ----------------------------------------------------------------------
# 9_post_cts.tcl    Setup and hold repair on the built trees
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 8_cts $both_corners

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

# The SRAM clock branches are long single wires, which the placement
# estimate prices at the signal layers' resistance. Repair therefore works
# on global-route parasitics, or it pads hundreds of SRAM inputs for hold
# that the routed branches do not miss.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
reread_sdc
report_corners "after the tree"
report_slvt "after the tree"

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design -case_ports
report_slvt "electrical repair"

# The tree stage moves the unit gates beside the clk_core pin, away from
# the scan_en branch that placement gave them, and case analysis holds
# scan_en still in both modes, so repair sees no slew on those branches.
# A grade sizes each x1 or x2 driver of a scan-enable net that spans more
# than the reach set for it to x4.
if {$scan_enable_reach > 0} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  foreach net [$block getNets] {
    set driver ""
    set enables 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[[$iterm getMTerm] getName] eq "SE"} { incr enables }
    }
    if {$driver eq "" || !$enables} continue
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set master [[$driver getMaster] getName]
    if {$span <= $scan_enable_reach || ![regexp {^(INV|BUF)x[12]_(ASAP7_75t_L)$} $master -> kind library]} continue
    $driver swapMaster [[ord::get_db] findMaster ${kind}x4_$library]
    puts [format "scan enable: [$driver getName] %s to %sx4, %d loads over %.1f um" $master $kind [expr {[llength $xs] - 1}] $span]
  }
}

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
report_corners "setup repair"
report_slvt "setup repair"

# Case analysis holds scan_en still in func mode, so the setup repair can
# rebuffer its tree past the slew limit; a grade may repair it again
if {$electrical_repair_after_setup} {
  repair_design -case_ports
  report_slvt "electrical repair after setup"
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# Global-route parasitics read some SRAM leads up to 25 ps longer than
# the extraction will, which would pad read data for hold that the
# routed layout does not miss. The chains are sized to the aim on these
# parasitics for the repair, and the routed stage sizes them again.
tune_sram_leads "after the tree"
set before [llength [[ord::get_db_block] getInsts]]
unset_dont_use $hold_delay_cells
set_dont_use $hold_barred_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
unset_dont_use $hold_barred_cells
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts "hold repair: $hold_cells cells added"
report_corners "hold repair"
report_slvt "hold repair"

# ----------------------------------------------------------------------
# Legal placement and hand-over
# ----------------------------------------------------------------------

detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect
require_supplies
estimate_parasitics -global_routing
report_corners "post-tree placement"
report_slvt "post-tree placement"
report_port_registers "post-tree placement"

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout slew cap} > $flow_dir/9_post_cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout slew cap} > $flow_dir/9_post_cts.hold.rpt
report_clock_skew -setup > $flow_dir/9_post_cts.skew.rpt
report_clock_latency > $flow_dir/9_post_cts.latency.rpt

write_stage 9_post_cts
