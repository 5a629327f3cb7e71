# ----------------------------------------------------------------------
# 6_place.tcl    Timing-driven placement and electrical repair
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 5_scan_stitch
read_constraints
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

require_constraints $flow_dir/6_place.check_setup.rpt

# ----------------------------------------------------------------------
# Read path of the first reference channel
# ----------------------------------------------------------------------

# Each read register takes root 0's and root 1's data and the second
# channel's partial result through one AO221. Left free, those cells pile
# against root 1's corner while the array fills the west of the channel,
# and the read wires crowd the corner. A fence across the mouth holds the
# whole path and keeps the array out.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set west   [[$block findInst u_ref_store.u_sram_root0.u_macro] getBBox]
set east   [[$block findInst u_ref_store.u_sram_root1.u_macro] getBBox]
set margin [expr {round(($macro_halo + $pin_strip_width) * $dbu) + [[[ord::get_db] findMaster $tap_cell] getWidth] \
                  + [[[lindex [$block getRows] 0] getSite] getWidth]}]
set region [odb::dbRegion_create $block read_path]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$west xMax] + $margin}] [expr {[$east yMin] - round($read_fence_below * $dbu)}] \
  [expr {[$east xMin] - $margin}] [expr {[$east yMin] + round($read_fence_above * $dbu)}]
set group [odb::dbGroup_create $region read_path]

proc add_member {inst} {
  global group members
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} return
  $group addInst $inst
  incr members
}
set members 0
foreach macro {u_ref_store.u_sram_root0.u_macro u_ref_store.u_sram_root1.u_macro} {
  foreach iterm [[$block findInst $macro] getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] { add_member [$load getInst] }
  }
}
foreach inst [$block getInsts] {
  if {![string match u_ref_store.read_word* [$inst getName]]} continue
  add_member $inst
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { add_member [$iterm getInst] }
  }
}
puts "read path: $members cells in the fence"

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
