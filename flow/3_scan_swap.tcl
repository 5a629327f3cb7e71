# ----------------------------------------------------------------------
# 3_scan_swap.tcl    Scan flops in place of plain flops
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 2_power_grid
read_constraints

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------

# The scan twin has more pins, so each flop is rebuilt under its own
# name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} continue
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name]
  foreach {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SE] connect $scan_en
  if {$touch} { $twin setDoNotTouch 1 }
  incr swapped
}

# ----------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------

# Synthesis ties the test pin of the gates that it adds low; in shift
# every gate must pass the clock.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne $scan_en} {
    $pin disconnect
    $pin connect $scan_en
    incr gates
  }
}

global_connect
require_supplies

# ----------------------------------------------------------------------
# Flops left without scan
# ----------------------------------------------------------------------

# Only the reset synchronizers, with their asynchronous set, may remain
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
  if {[$master isSequential]} { lappend plain [$inst getName] [$master getName] }
}
foreach {name master} $plain {
  if {![string match DFFASRHQN* $master]} { error "flop $name ($master) has no scan twin" }
}

puts "scan swap: $swapped flops, [expr {[llength $plain] / 2}] reset synchronizer flops left, $gates gate test pins on scan_en"
write_stage 3_scan_swap
