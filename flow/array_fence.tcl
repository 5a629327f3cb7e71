# ----------------------------------------------------------------------
# array_fence.tcl    Region of the correlator array at global placement
# ----------------------------------------------------------------------

# Sourced by the global placement stages of a product that sets
# array_density. At sixteen rows the array outgrows the middle band, and
# left free its overflow fills the map channels, which hold the map
# update loop. The array is held in a region of its own while global
# placement runs: the strip between the capture macros and the first map
# channel, and the middle band from the west, as far east as its cell
# area at array_density needs. The first reference channel's mouth, where
# the read path has its fence, stays outside. The region goes again
# before legalization, so that repairs, spares and the tree are free.

proc array_members {block} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match u_array.* [$inst getName]]} { dict set members [$inst getName] $inst }
  }

  # Unnamed logic joins when every load of its outputs is a member
  set work [dict values $members]
  while {[llength $work]} {
    set next {}
    foreach inst $work {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set candidate [$driver getInst]
          set name [$candidate getName]
          if {[dict exists $members $name] || [[$candidate getMaster] isBlock] || [[$candidate getMaster] isSequential]} continue
          if {[string match u_* $name]} continue
          set inside 1
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} { set inside 0; break }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { set inside 0; break }
            }
            if {!$inside} break
          }
          if {$inside} {
            dict set members $name $candidate
            lappend next $candidate
          }
        }
      }
    }
    set work $next
  }
  return [dict values $members]
}

proc fence_array {} {
  global array_density array_west_margin array_top_gap macro_halo pin_channel pin_strip_width read_fence_below
  global tap_cell
  if {![info exists array_density]} return

  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set capture [[$block findInst u_capture.u_sram1.u_macro] getBBox]
  set map0    [[$block findInst u_map0.u_sram.u_macro] getBBox]
  set map1    [[$block findInst u_map1.u_sram.u_macro] getBBox]
  set map2    [[$block findInst u_map2.u_sram.u_macro] getBBox]
  set root0   [[$block findInst u_ref_store.u_sram_root0.u_macro] getBBox]
  set root1   [[$block findInst u_ref_store.u_sram_root1.u_macro] getBBox]
  set halo    [expr {round($macro_halo * $dbu)}]
  set channel [expr {round($pin_channel * $dbu)}]
  set cap     [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] + [[[lindex [$block getRows] 0] getSite] getWidth]}]

  set members [array_members $block]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set goal [expr {$area / $array_density}]

  # Strip beside the capture macros' pins, up to the first map channel
  set middle_low  [expr {max([$capture yMax], [$map0 yMax]) + $halo}]
  set middle_high [expr {[$root0 yMin] - $halo}]
  set strip [list [expr {[$capture xMax] + $halo + $cap + round($pin_strip_width * $dbu)}] [$core yMin] \
                  [expr {[$map0 xMin] - $channel}] $middle_low]

  # Middle band from the west, in columns whose tops follow the north
  # band: the first channel's mouth ends below the read path's fence, and
  # the columns under roots 1 and 2 array_top_gap below the band's upper
  # edge. The last column runs east as far as the area needs.
  set root2   [[$block findInst u_ref_store.u_sram_root2.u_macro] getBBox]
  set below   [expr {round(($read_fence_below + $macro_halo) * $dbu)}]
  set west    [expr {[$core xMin] + round($array_west_margin * $dbu)}]
  set gap_y   [expr {$middle_high - round($array_top_gap * $dbu)}]
  set columns [list \
    [list $west $middle_high] \
    [list [expr {[$root0 xMax] + $halo}] [expr {[$root1 yMin] - $below}]] \
    [list [expr {[$root1 xMin] - $halo}] $gap_y]]
  lappend columns [list [expr {[$root2 xMax] + $halo}] $middle_high]

  lassign $strip sx0 sy0 sx1 sy1
  set have [expr {double($sx1 - $sx0) * ($sy1 - $sy0)}]
  set boxes [list $strip]
  for {set i 0} {$i < [llength $columns] - 1} {incr i} {
    lassign [lindex $columns $i] x0 top
    set x1 [lindex $columns [expr {$i + 1}] 0]
    lappend boxes [list $x0 $middle_low $x1 $top]
    set have [expr {$have + double($x1 - $x0) * ($top - $middle_low)}]
  }
  lassign [lindex $columns end] last top
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set east [expr {$last + round(($goal * $dbu * $dbu - $have) / ($top - $middle_low))}]
  set east [expr {$east / $site * $site}]
  if {$east > [$core xMax] || $east < $last} {
    error [format "array fence: %.0f um2 of cells at %.2f need the band to x %.1f um" $area $array_density [expr {double($east) / $dbu}]]
  }
  lappend boxes [list $last $middle_low $east $top]

  set region [odb::dbRegion_create $block array]
  $region setRegionType EXCLUSIVE
  set fenced 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    lassign $box x0 y0 x1 y1
    set fenced [expr {$fenced + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region array]
  foreach inst $members { $group addInst $inst }
  puts [format "array fence: %d cells, %.1f um2, in %.1f um2 (density %.3f), band to x %.2f um" \
    [llength $members] $area $fenced [expr {$area / $fenced}] [expr {double($east) / $dbu}]]

  # The map channels, west of each map macro, below the middle band
  set ::array_channels {}
  foreach map [list $map0 $map1 $map2] {
    lappend ::array_channels [list [expr {[$map xMin] - $channel}] [$core yMin] [$map xMin] [$map yMax]]
  }
  set ::array_fenced $fenced
  set ::array_area   $area
}

# Global placement leaves a few members just outside the region, and
# these move to its nearest point. Then members in the map channels and
# the region's density are reported, and the region goes.
proc release_array_fence {stage} {
  if {![info exists ::array_fenced]} return
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set group  [$block findGroup array]
  set region [$block findRegion array]
  set boxes  [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set moved 0
  set in_channel 0
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set x [expr {[$box xMin] + $w / 2}]
    set y [expr {[$box yMin] + $h / 2}]
    set best {}
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      set cx [expr {min(max($x, $x0 + $w / 2), $x1 - $w / 2)}]
      set cy [expr {min(max($y, $y0 + $h / 2), $y1 - $h / 2)}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    lassign $best distance cx cy
    if {$distance > 0} {
      $inst setLocation [expr {$cx - $w / 2}] [expr {$cy - $h / 2}]
      set x $cx
      set y $cy
      incr moved
    }
    foreach channel $::array_channels {
      lassign $channel x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        if {[incr in_channel] <= 5} {
          puts [format "array fence: %s at %.2f %.2f um in a map channel" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        break
      }
    }
    $group removeInst $inst
  }
  puts [format "array fence at %s: %d array cells moved into the region, %d in a map channel, region density %.3f" \
    $stage $moved $in_channel [expr {$::array_area / $::array_fenced}]]
  if {$in_channel} { error "array fence: $in_channel array cells in a map channel" }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
