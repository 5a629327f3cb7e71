# ----------------------------------------------------------------------
# 13_final.tcl    Fill, final database, DEF, netlist and figures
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
# Final files
# ----------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $flow_dir/final.odb.tmp
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v
file rename -force $flow_dir/final.odb.tmp $flow_dir/final.odb

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
reread_sdc
report_corners "final"
report_slvt "final"
report_port_registers "final"
report_sram_leads "final" $flow_dir/final.sram_clock.rpt 1
require_hold $hold_floor
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final.electrical.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $flow_dir/final.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $flow_dir/final.hold.rpt
report_clock_skew -setup > $flow_dir/final.skew.rpt
report_clock_latency > $flow_dir/final.latency.rpt

# Hold cells in all, and those in a chain ahead of an SRAM input
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
set sram_hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} break
      incr sram_hold_cells
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "final: $hold_cells hold cells, $sram_hold_cells of them ahead of SRAM inputs"
