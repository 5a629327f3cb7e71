# ----------------------------------------------------------------------
# views_abstract.tcl    Abstract LEF and netlists of cse_top
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl

read_stage final
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views_work/cse_top.full.lef

# Every routing layer under the supply pins is closed over the whole
# block, M8 included, because it carries the block's own mesh. M9 holds
# nothing but the supply pins, and implant layers are no concern of the
# top, so their obstructions are dropped.
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
set closed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} { lappend closed [$layer getName] }
}

# Nothing but pins may lie above the closed layers
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $closed} continue
      if {[list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pin_boxes} {
        error "[$net getName] has a shape on $layer that is no pin, which the abstract would leave out"
      }
    }
  }
}

set lines {}
set in_obs 0
set keep 1
foreach line [split [read_text $views_work/cse_top.full.lef] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set keep 1 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { set keep [expr {$layer in $closed}] }
  if {$keep} { lappend lines $line }
}
write_text $views_dir/cse_top.lef [join $lines "\n"]
replace_header $views_dir/cse_top.lef [view_banner hash cse_top.lef "Abstract of the cse_top hard macro" \
  "Written by flow/views_abstract.tcl from the final layout.\nObstructions close [join $closed {, }] over the block, and the supply\npins lie on $supply_top."]
puts "views: cse_top.lef closes [join $closed {, }]"

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Cells without a timing view (taps and fill) stay in the physical
# netlist only
set physical_only {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[get_lib_cells -quiet */$master] ne ""} continue
  dict incr counts $master
}
set physical_only [lsort [dict keys $counts]]
dict for {master count} $counts { puts "views: $count instances of $master without a timing view" }

set netlist_note "Written by flow/views_abstract.tcl from the final layout."
write_verilog $views_dir/cse_top_physical.v
replace_header $views_dir/cse_top_physical.v [view_banner slashes cse_top_physical.v \
  "Final netlist of cse_top with taps and fill" $netlist_note]
write_verilog -remove_cells $physical_only $views_dir/cse_top.v
replace_header $views_dir/cse_top.v [view_banner slashes cse_top.v "Final netlist of cse_top" \
  "$netlist_note\nTaps and fill ([join $physical_only {, }]) are left out."]
puts "views: cse_top.v and cse_top_physical.v written"
