# ----------------------------------------------------------------------
# 8_cts.tcl    Clock trees and early SRAM clock branches
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 7_detail_place $both_corners
read_constraints
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------
# Coarse unit gates at the root
# ----------------------------------------------------------------------

# The unit gates sit in a compact block just inside the clk_core pin,
# so that the root tree to them stays short and each unit's own tree
# starts from there.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set gates   {}
foreach inst [$block getInsts] {
  if {[string match u_gate_*.u_icg [$inst getName]]} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set column_x [expr {[$core xMin] + round($root_gate_offset * $dbu)}]
set pitch    [expr {round($root_gate_pitch * $dbu)}]
set index 0
foreach gate $gates {
  set column [expr {$index % 2}]
  set step   [expr {$index / 2 - [llength $gates] / 4}]
  set y [expr {$pin_y + $step * $pitch}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_h) * $row_h}]
  $gate setLocation [expr {$column_x + $column * $pitch}] $y
  incr index
}
detailed_placement

# The tree builder would otherwise move each gate to its registers
foreach gate $gates { $gate setPlacementStatus FIRM }
puts "root gates: [llength $gates] placed from x [format %.2f [expr {double($column_x) / $dbu}]] um"

# ----------------------------------------------------------------------
# SRAM clock pins off the register tree
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin  [$inst findITerm clk]
  set gate [net_driver [$pin getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName] is not clocked by a unit gate"
  }
  lappend srams [list $inst $gate]
  $pin disconnect
}
puts "SRAM clock pins taken off: [llength $srams]"

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

# Estimates use M5, whose resistance is a third of the platform's clock
# wire figure.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster -no_gate_clones
foreach gate $gates { $gate setPlacementStatus PLACED }
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Early SRAM branches
# ----------------------------------------------------------------------

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc add_buffer {master name input x y} {
  global block core row_h
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x [expr {[$core yMin] + ($y - [$core yMin]) / $row_h * $row_h}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $net
}

# The SRAMs of a unit hang on a copy of its gate, of a stronger size and
# with the gate's clock, enable and test enable, so that the unit's tree
# and the SRAM branches do not load each other. Beside the copy a strong
# buffer drives each SRAM's clock pin over a single wire, which skips the
# trunk, fine gate and leaf levels that the registers see.
set gate_master [$db findMaster $sram_gate_cell]
set root_master [$db findMaster $sram_root_buffer]

# The long wires run at twice the width and spacing, which halves their
# resistance
create_ndr -name sram_clock -width $sram_branch_width -spacing $sram_branch_width

# The copies take their clock from the root buffer's net, above the
# levels that feed the unit gates, which gives the SRAMs their lead over
# the registers
proc sram_clock_tap {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} break
    set net $input
  }
  return $net
}

set copies [dict create]
set sram_index 0
foreach item $srams {
  lassign $item sram gate
  lassign [$gate getLocation] x y
  if {![dict exists $copies [$gate getName]]} {
    set name "sram_clock_gate_[dict size $copies]"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    [$copy findITerm CLK] connect [sram_clock_tap [[$gate findITerm CLK] getNet]]
    [$copy findITerm GCLK] connect [odb::dbNet_create $block ${name}_out]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    dict set copies [$gate getName] $copy
  }
  set trunk [[[dict get $copies [$gate getName]] findITerm GCLK] getNet]
  set root  [add_buffer $root_master "sram_clock_root_$sram_index" $trunk $x $y]
  assign_ndr -ndr sram_clock -net [$root getName]

  set pin_box [[$sram findITerm clk] getBBox]
  set side    [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  set pin_x   [expr {($side > 0 ? [$pin_box xMax] : [$pin_box xMin]) + $side * round(($macro_halo + 0.5) * $dbu)}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # A long branch is split, its second buffer halfway along the middle
  # band and then the SRAM's channel; a short one runs from the first
  # buffer straight to the pin
  set run_x [expr {$pin_x - $x}]
  set run_y [expr {$pin_y - $y}]
  set half  [expr {(abs($run_x) + abs($run_y)) / 2}]
  set branch $root
  if {2 * $half > $sram_split_span * $dbu} {
    if {$half <= abs($run_x)} {
      set mid_x [expr {$x + ($run_x < 0 ? -$half : $half)}]
      set mid_y $y
    } else {
      set mid_x $pin_x
      set mid_y [expr {$y + ($run_y < 0 ? -1 : 1) * ($half - abs($run_x))}]
    }
    set branch [add_buffer $root_master "sram_clock_$sram_index" $root $mid_x $mid_y]
    assign_ndr -ndr sram_clock -net [$branch getName]
  }
  [$sram findITerm clk] connect $branch

  incr sram_index
}

estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM leads
# ----------------------------------------------------------------------

# The root tap leads every SRAM by far more than the plan allows, and by
# a different amount for each macro, since the units' trees differ in
# depth and the branches in length. Each branch therefore gets its own
# chain of delay buffers ahead of its root buffer, sized to the aim by
# query.
foreach name [sram_instances] {
  set lead [sram_lead $name [sram_input_registers $name] arrival_min_rise]
  puts [format "tree: SRAM root tap %s %.1f ps at the fast corner" $name $lead]
  if {$lead < $sram_lead_least} { puts "warning: the root tap of $name leads by less than $sram_lead_least ps" }
}
tune_sram_leads "tree"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# clk_fab behind clk_core
# ----------------------------------------------------------------------

# In shift mode the tester drives both clocks with one waveform, and the
# functional paths between the domains are timed. A chain of buffers
# ahead of the clk_fab tree brings its mean arrival to clk_core's, or
# every such path misses hold by the difference of the two trees.
proc mean_arrival {clock} {
  set values {}
  foreach pin [register_clock_pins $clock] { lappend values [get_property $pin arrival_max_rise] }
  expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}
}

set fab_port  [$block findBTerm clk_fab]
set fab_box   [$fab_port getBBox]
set fab_x     [expr {([$fab_box xMin] + [$fab_box xMax]) / 2}]
set fab_y     [expr {[$core yMax] - $row_h}]
set fab_delay [$db findMaster $fab_delay_buffer]
set chain     0
set chain_buffers {}
set last_gap 0.0
while {[set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_fab]}]] > $fab_tolerance && $chain < $fab_delay_limit} {
  set net    [$fab_port getNet]
  set buffer [odb::dbInst_create $block $fab_delay "clk_fab_delay_$chain"]
  set output [odb::dbNet_create $block "clk_fab_delay_${chain}_out"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $fab_x [expr {$fab_y - $chain * $row_h}]
  $buffer setPlacementStatus PLACED
  lappend chain_buffers $buffer
  incr chain
  set last_gap $gap
  estimate_parasitics -placement
}
# The last buffer stays only if it brings the means closer
if {$chain && abs($gap) > abs($last_gap)} {
  set buffer [lindex $chain_buffers end]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set chain_buffers [lrange $chain_buffers 0 end-1]
  incr chain -1
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_fab]}]
}
foreach buffer $chain_buffers { $buffer setDoNotTouch 1 }
puts [format "clk_fab delay chain: %d buffers, clk_core ahead by %.1f ps at the slow corner" $chain $gap]

detailed_placement
global_connect
require_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# Placement estimates price the long branch wires high; the global route
# and the extraction at the end give the leads that count
report_sram_leads "tree" $flow_dir/8_cts.sram_clock.rpt
report_port_registers "tree"
report_clock_latency > $flow_dir/8_cts.latency.rpt
report_clock_skew -setup > $flow_dir/8_cts.skew.rpt
report_clock_skew -hold >> $flow_dir/8_cts.skew.rpt
puts [read [set handle [open $flow_dir/8_cts.latency.rpt]]][close $handle]
puts [read [set handle [open $flow_dir/8_cts.skew.rpt]]][close $handle]

write_stage 8_cts
