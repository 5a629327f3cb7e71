# ----------------------------------------------------------------------
# read_fence.tcl    Fences of the reference store's read path
# ----------------------------------------------------------------------

# Sourced by the timing-driven placement stage and by the read fence
# check. The read registers (u_ref_store.read_word*), the logic that
# drives their data inputs and the loads of the reference macros' read
# data sit in a fence across a reference channel's mouth, between the
# pin strips. Left free, those cells pile against the macros' corners
# while the array fills the channel's west, and the read wires crowd the
# corners.
#
# With read_split_bit set (sixteen rows, Design Specification, section
# 13) the read register is split by channel: the registers from that bit
# up hold the second channel's slice and, with the loads of root 2's and
# the ambiguity macro's read data, take a second fence in the second
# channel's mouth, read_fence_second (below and above the macros' lower
# edge, um). Otherwise one fence in the first channel's mouth holds the
# whole read path, as released.
#
# A query that finds no register stops the stage: a read register that
# synthesis named otherwise (a generate scope's prefix, say) would leave
# the read path free without a word.

proc read_register_index {inst} {
  if {![regexp {read_word\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "read path: no bit index in [$inst getName]"
  }
  return $index
}

# Sequential cells that the fence's query matches
proc read_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match u_ref_store.read_word* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc read_fence_region {block name box} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  return [odb::dbGroup_create $region $name]
}

proc read_fence_add {group inst} {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { return 0 }
  $group addInst $inst
  return 1
}

# Cells on the read data of the given macros
proc read_fence_macro_loads {block group macros} {
  set added 0
  foreach macro $macros {
    foreach iterm [[$block findInst $macro] getITerms] {
      if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] { incr added [read_fence_add $group [$load getInst]] }
    }
  }
  return $added
}

# A read register and the logic cell that drives its data input
proc read_fence_register {group inst} {
  set added [read_fence_add $group $inst]
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      incr added [read_fence_add $group [$iterm getInst]]
    }
  }
  return $added
}

proc fence_read_path {} {
  global macro_halo pin_strip_width tap_cell read_fence_below read_fence_above
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set registers [read_registers $block]
  if {![llength $registers]} {
    error "read path: the query u_ref_store.read_word* finds no register, so the read path would be left free"
  }

  set root0  [[$block findInst u_ref_store.u_sram_root0.u_macro] getBBox]
  set root1  [[$block findInst u_ref_store.u_sram_root1.u_macro] getBBox]
  set margin [expr {round(($macro_halo + $pin_strip_width) * $dbu) + [[[ord::get_db] findMaster $tap_cell] getWidth] \
                    + [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set first [read_fence_region $block read_path [list [expr {[$root0 xMax] + $margin}] \
    [expr {[$root1 yMin] - round($read_fence_below * $dbu)}] [expr {[$root1 xMin] - $margin}] \
    [expr {[$root1 yMin] + round($read_fence_above * $dbu)}]]]

  if {![info exists ::read_split_bit]} {
    set members [read_fence_macro_loads $block $first {u_ref_store.u_sram_root0.u_macro u_ref_store.u_sram_root1.u_macro}]
    foreach inst [$block getInsts] {
      if {![string match u_ref_store.read_word* [$inst getName]]} continue
      incr members [read_fence_register $first $inst]
    }
    puts "read path: $members cells in the fence, [llength $registers] registers"
    return $members
  }

  # Split by channel
  set low  {}
  set high {}
  foreach inst $registers {
    if {[read_register_index $inst] >= $::read_split_bit} { lappend high $inst } else { lappend low $inst }
  }
  if {![llength $low] || ![llength $high]} {
    error "read path: [llength $low] registers below bit $::read_split_bit and [llength $high] from it up, where each channel needs its own"
  }
  set root2 [[$block findInst u_ref_store.u_sram_root2.u_macro] getBBox]
  set amb   [[$block findInst u_ref_store.u_sram_amb.u_macro] getBBox]
  lassign $::read_fence_second below above
  set second [read_fence_region $block read_path_second [list [expr {[$root2 xMax] + $margin}] \
    [expr {[$amb yMin] - round($below * $dbu)}] [expr {[$amb xMin] - $margin}] [expr {[$amb yMin] + round($above * $dbu)}]]]

  set first_members  [read_fence_macro_loads $block $first {u_ref_store.u_sram_root0.u_macro u_ref_store.u_sram_root1.u_macro}]
  set second_members [read_fence_macro_loads $block $second {u_ref_store.u_sram_root2.u_macro u_ref_store.u_sram_amb.u_macro}]
  foreach inst $low  { incr first_members  [read_fence_register $first $inst] }
  foreach inst $high { incr second_members [read_fence_register $second $inst] }
  puts "read path: $first_members cells in the first channel's fence ([llength $low] registers),\
 $second_members in the second's ([llength $high] registers)"
  return [expr {$first_members + $second_members}]
}
