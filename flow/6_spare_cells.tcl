# ----------------------------------------------------------------------
# 6_spare_cells.tcl    Spare-cell groups for metal-only changes
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 6_place
read_constraints

# The global placement leaves cells over macros, so the flops are first
# legalized where they will stay
detailed_placement

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
proc um {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------
# Flops by reach class
# ----------------------------------------------------------------------

# A control flop must end within spare_reach_control of a group with a
# free flop, any other within spare_reach_other. FIFO and map data words
# count as other. The reset synchronizers' flops count too. Flops are
# counted in bins, and the cover keeps a bin short of each reach.
proc reach_class {name} {
  global spare_control_units spare_data_words
  if {[lindex [split $name .] 0] ni $spare_control_units} { return other }
  foreach pattern $spare_data_words {
    if {[string match $pattern $name]} { return other }
  }
  return control
}

set bin [um $spare_bin]
set limit(control) [um [expr {$spare_reach_control - $spare_bin}]]
set limit(other)   [um [expr {$spare_reach_other - $spare_bin}]]
set far_bins [expr {$limit(other) / $bin + 1}]

array set weight {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} continue
  lassign [$inst getLocation] x y
  set key "[expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]"
  if {![info exists weight($key)]} { set weight($key) {0 0} }
  lassign $weight($key) control other
  if {[reach_class [$inst getName]] eq "control"} { incr control } else { incr other }
  set weight($key) [list $control $other]
  incr flop_count
}
puts "spare cover: $flop_count flops in [array size weight] bins of $spare_bin um"

# ----------------------------------------------------------------------
# Group block
# ----------------------------------------------------------------------

# A group is a block of spare_rows rows. Its cells are shared among the
# rows by width, widest first.
set cells {}
foreach {label master count} $spare_mix {
  set width [[$db findMaster $master] getWidth]
  for {set k 0} {$k < $count} {incr k} {
    lappend cells [list [expr {$count > 1 ? "$label$k" : $label}] $master $width]
  }
}
lappend cells [list tielo $spare_tie_low [[$db findMaster $spare_tie_low] getWidth]]
lappend cells [list tiehi $spare_tie_high [[$db findMaster $spare_tie_high] getWidth]]

set row_cells [lrepeat $spare_rows {}]
set row_width [lrepeat $spare_rows 0]
foreach cell [lsort -integer -decreasing -index 2 $cells] {
  set least 0
  for {set r 1} {$r < $spare_rows} {incr r} {
    if {[lindex $row_width $r] < [lindex $row_width $least]} { set least $r }
  }
  lset row_cells $least [concat [lindex $row_cells $least] [list $cell]]
  lset row_width $least [expr {[lindex $row_width $least] + [lindex $cell 2]}]
}
set block_width [tcl::mathfunc::max {*}$row_width]

# ----------------------------------------------------------------------
# Free rows
# ----------------------------------------------------------------------

# Fixed cells, macros, halos, pin strips, the root gate block beside the
# clk_core pin and the listed keep-outs are taken out of the rows. The
# movable cells under a group are moved by legalization.
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
array set row_of {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_of([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [array names row_of]]
set row_0  [lindex $row_ys 0]

array set busy {}
array set free_of {}
proc take {x0 y0 x1 y1} {
  global busy free_of row_ys row_0 row_h
  set first [expr {max(0, ($y0 - $row_0) / $row_h)}]
  set last  [expr {min([llength $row_ys] - 1, ($y1 - 1 - $row_0) / $row_h)}]
  for {set r $first} {$r <= $last} {incr r} {
    set y [lindex $row_ys $r]
    if {$y < $y1 && $y0 < $y + $row_h} {
      lappend busy($y) [list $x0 $x1]
      array unset free_of $y
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { take [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
take [$core xMin] [expr {$pin_y - [um $spare_root_keepout]}] \
  [expr {[$core xMin] + [um $spare_root_keepout]}] [expr {$pin_y + [um $spare_root_keepout]}]
foreach area $spare_keepouts {
  lassign $area x0 y0 x1 y1
  take [um $x0] [um $y0] [um $x1] [um $y1]
}

proc row_free {y} {
  global row_of busy free_of
  if {[info exists free_of($y)]} { return $free_of($y) }
  set free {}
  set taken [expr {[info exists busy($y)] ? [lsort -integer -index 0 $busy($y)] : {}}]
  foreach segment [lsort -integer -index 0 $row_of($y)] {
    lassign $segment lo hi
    foreach stretch $taken {
      lassign $stretch a b
      if {$b <= $lo || $a >= $hi} continue
      if {$a > $lo} { lappend free [list $lo $a] }
      set lo [expr {max($lo, $b)}]
    }
    if {$hi > $lo} { lappend free [list $lo $hi] }
  }
  set free_of($y) $free
}

proc block_free {first} {
  global row_ys spare_rows
  set free [row_free [lindex $row_ys $first]]
  for {set k 1} {$k < $spare_rows} {incr k} {
    set both {}
    foreach a $free {
      foreach b [row_free [lindex $row_ys [expr {$first + $k}]]] {
        set lo [expr {max([lindex $a 0], [lindex $b 0])}]
        set hi [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$hi > $lo} { lappend both [list $lo $hi] }
      }
    }
    set free $both
  }
  return $free
}

# The spot nearest a point where the whole block fits with a site of room
# at each side: first row, left edge and centre
proc block_spot {x y} {
  global row_ys row_0 row_h spare_rows block_width site_w core
  set width   [expr {$block_width + 2 * $site_w}]
  set aim_row [expr {int(round(double($y - $row_0) / $row_h - $spare_rows / 2.0))}]
  set aim_x   [expr {$x - $width / 2}]
  set best {}
  for {set step 0} {$step < [llength $row_ys]} {incr step} {
    if {$best ne "" && $step * $row_h >= [lindex $best 0]} break
    foreach first [lsort -unique [list [expr {$aim_row - $step}] [expr {$aim_row + $step}]]] {
      if {$first < 0 || $first + $spare_rows > [llength $row_ys]} continue
      foreach stretch [block_free $first] {
        lassign $stretch lo hi
        set lo  [expr {[$core xMin] + (($lo - [$core xMin] + $site_w - 1) / $site_w) * $site_w}]
        set top [expr {[$core xMin] + (($hi - $width - [$core xMin]) / $site_w) * $site_w}]
        if {$top < $lo} continue
        set left [expr {[$core xMin] + ((min(max($aim_x, $lo), $top) - [$core xMin]) / $site_w) * $site_w}]
        set left [expr {max($left, $lo)}]
        set cost [expr {$step * $row_h + abs($left - $aim_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $first $left] }
      }
    }
  }
  if {$best eq ""} { return {} }
  lassign $best cost first left
  list $first [expr {$left + $site_w}] [expr {$left + $width / 2}] \
    [expr {[lindex $row_ys $first] + $spare_rows * $row_h / 2}]
}

# ----------------------------------------------------------------------
# Greedy cover
# ----------------------------------------------------------------------

# Each bin that holds flops is a candidate. Its gain is the number of
# uncovered flops within reach of where its group would really stand.
# The candidate of most gain becomes a group, until every flop is
# covered; gains only fall, so a stale gain bounds the fresh one.
proc bins_near {cx cy} {
  global weight far_bins bin core limit
  set near {}
  set bx [expr {($cx - [$core xMin]) / $bin}]
  set by [expr {($cy - [$core yMin]) / $bin}]
  for {set dx -$far_bins} {$dx <= $far_bins} {incr dx} {
    for {set dy -$far_bins} {$dy <= $far_bins} {incr dy} {
      set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
      if {![info exists weight($key)]} continue
      set x [expr {[$core xMin] + ($bx + $dx) * $bin + $bin / 2}]
      set y [expr {[$core yMin] + ($by + $dy) * $bin + $bin / 2}]
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance <= $limit(other)} { lappend near [list $key [expr {$distance <= $limit(control)}]] }
    }
  }
  return $near
}

proc gain {key} {
  global weight bin core
  lassign $key bx by
  set spot [block_spot [expr {[$core xMin] + $bx * $bin + $bin / 2}] [expr {[$core yMin] + $by * $bin + $bin / 2}]]
  if {$spot eq ""} { return {0 {}} }
  set total 0
  foreach near [bins_near [lindex $spot 2] [lindex $spot 3]] {
    lassign $near other both
    lassign $weight($other) control rest
    incr total [expr {$rest + ($both ? $control : 0)}]
  }
  list $total $spot
}

set queue {}
foreach key [lsort -dictionary [array names weight]] { lappend queue [list [lindex [gain $key] 0] $key] }
set queue [lsort -integer -decreasing -index 0 $queue]
set groups {}
while {[llength $queue]} {
  set key [lindex $queue 0 1]
  set queue [lrange $queue 1 end]
  lassign [gain $key] fresh spot
  if {$fresh == 0} continue
  if {[llength $queue] && $fresh < [lindex $queue 0 0]} {
    set at [lsearch -integer -sorted -decreasing -index 0 -bisect $queue $fresh]
    set queue [linsert $queue [expr {$at + 1}] [list $fresh $key]]
    continue
  }
  lappend groups [list $spot $fresh]
  lassign $spot first left
  for {set r 0} {$r < $spare_rows} {incr r} {
    set y [lindex $row_ys [expr {$first + $r}]]
    take [expr {$left - $site_w}] $y [expr {$left + $block_width + $site_w}] [expr {$y + $row_h}]
  }
  foreach near [bins_near [lindex $spot 2] [lindex $spot 3]] {
    lassign $near other both
    lassign $weight($other) control rest
    set weight($other) [list [expr {$both ? 0 : $control}] 0]
  }
}

set uncovered 0
set where {}
foreach key [lsort -dictionary [array names weight]] {
  set count [tcl::mathop::+ {*}$weight($key)]
  if {$count == 0} continue
  incr uncovered $count
  lassign $key bx by
  lappend where [format "(%.1f, %.1f)" [expr {double([$core xMin] + $bx * $bin) / $dbu}] [expr {double([$core yMin] + $by * $bin) / $dbu}]]
}
if {$uncovered} { error "$uncovered flops lie beyond the reach of every free spot for a spare group, in bins at [join [lrange $where 0 9] {, }]" }

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set tie_low_master [$db findMaster $spare_tie_low]
set report [open $flow_dir/6_spare_cells.rpt w]
puts $report [format "%-10s %9s %9s %7s" group "x um" "y um" flops]
set index 0
foreach entry $groups {
  lassign $entry spot covered
  lassign $spot first left centre_x centre_y
  set group [format spare_g%02d $index]

  set tie [odb::dbInst_create $block $tie_low_master ${group}_tielo]
  set low [odb::dbNet_create $block ${group}_lo]
  [$tie findITerm L] connect $low

  for {set r 0} {$r < $spare_rows} {incr r} {
    set y  [lindex $row_ys [expr {$first + $r}]]
    set x  $left
    foreach cell [lindex $row_cells $r] {
      lassign $cell label master width
      set inst [expr {$label eq "tielo" ? $tie : [odb::dbInst_create $block [$db findMaster $master] ${group}_$label]}]
      $inst setOrient [lindex $row_of($y) 0 2]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      $inst setDoNotTouch 1
      set x [expr {$x + $width}]
    }
  }
  $low setDoNotTouch 1
  puts $report [format "%-10s %9.2f %9.2f %7d" $group [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $covered]
  incr index
}
close $report
puts "spare groups: $index of [llength $cells] cells each, [format %.2f [expr {$block_width / double($dbu)}]] um wide"

# The flops' clock pins stay tied low, the constraints' one gap
require_constraints $flow_dir/6_spare_cells.check_setup.rpt

global_connect
require_supplies
write_stage 6_spare_cells
