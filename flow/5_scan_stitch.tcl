# ----------------------------------------------------------------------
# 5_scan_stitch.tcl    Scan chains stitched by placement
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 4_first_place
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

set root_of [dict create]
proc clock_root {net} {
  global root_of
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {[dict exists $root_of $key]} { return [dict get $root_of $key] }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input  [expr {[string match ICG* $master] ? "CLK" : "A"}]
      if {[$inst findITerm $input] ne "NULL"} { set root [clock_root [[$inst findITerm $input] getNet]] }
    }
  }
  dict set root_of $key $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk_core clk_fab}} { error "scan flop [$inst getName] has no clock from a port" }
  dict set domain_of [$inst getName] $domain
  lappend flops $inst
}

# A first synchronizer stage takes its data straight from a flop of the
# other domain; the name check covers the synchronizer wrapper too.
proc first_stage {inst} {
  global domain_of
  if {[string match *stage1* [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [[$iterm getInst] getName]
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of [$inst getName]]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------
# Order along a Hilbert curve
# ----------------------------------------------------------------------

proc hilbert_index {x y bits} {
  set index 0
  for {set side [expr {1 << ($bits - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Neighbours in a chain that hang on different units' trees share little
# of their clock paths, and the derates on the rest cost them their hold:
# after the tree, four in five such hops missed a 10 ps margin, against
# one in sixty between flops of one clock gate. The curve therefore runs
# through each unit's flops in turn, and within a unit through each clock
# gate's flops in turn, units and gates taken in the order of their
# centres along the curve.
proc clock_group {inst} {
  set net  [[$inst findITerm CLK] getNet]
  set gate ""
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set name [$driver getName]
    if {[string match u_gate_* $name]} { return [list $name $gate] }
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} { set gate $name }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  list trunk $gate
}

set bits  10
set span  [expr {max([$core dx], [$core dy])}]
proc curve_index {x y} {
  global core span bits
  set hx [expr {int(double($x - [$core xMin]) / $span * ((1 << $bits) - 1))}]
  set hy [expr {int(double($y - [$core yMin]) / $span * ((1 << $bits) - 1))}]
  hilbert_index $hx $hy $bits
}

set fab_x 0.0
set fab_y 0.0
foreach domain {clk_core clk_fab} { set keyed($domain) {} }
set centres [dict create]
foreach inst $flops {
  lassign [$inst getLocation] x y
  lassign [clock_group $inst] unit gate
  set domain [dict get $domain_of [$inst getName]]
  lappend keyed($domain) [list [curve_index $x $y] $inst $x $y $unit "$unit/$gate"]
  foreach key [list $unit "$unit/$gate"] {
    lassign [expr {[dict exists $centres $key] ? [dict get $centres $key] : {0 0.0 0.0}}] count sum_x sum_y
    dict set centres $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  if {$domain eq "clk_fab"} {
    set fab_x [expr {$fab_x + $x}]
    set fab_y [expr {$fab_y + $y}]
  }
}
set centre_index [dict create]
dict for {key sums} $centres {
  lassign $sums count sum_x sum_y
  dict set centre_index $key [curve_index [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Stable sorts, the least significant key first
proc group_order {items} {
  global centre_index
  set items [lsort -integer -index 0 $items]
  set items [lsort -dictionary -index 5 $items]
  set items [lsort -command {apply {{a b} {
    expr {[dict get $::centre_index [lindex $a 5]] - [dict get $::centre_index [lindex $b 5]]}
  }}} $items]
  set items [lsort -dictionary -index 4 $items]
  lsort -command {apply {{a b} {
    expr {[dict get $::centre_index [lindex $a 4]] - [dict get $::centre_index [lindex $b 4]]}
  }}} $items
}
set core_order [group_order $keyed(clk_core)]
set fab_order  [lmap item [group_order $keyed(clk_fab)] { lindex $item 1 }]

set total [llength $flops]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
proc chain_start {chain} { expr {$chain * $::base + min($chain, $::extra)} }

# The fabric flops go in as one run where the core order passes nearest
# to them. Where the run meets the end of a chain it goes on in the next
# one, and every chain starts and ends on a core flop, so that the scan
# ports stay on the core clock.
set fab_count [llength $fab_order]
set insert 0
if {$fab_count} {
  set fab_x [expr {$fab_x / $fab_count}]
  set fab_y [expr {$fab_y / $fab_count}]
  set best  -1
  set index 0
  foreach item $core_order {
    set distance [expr {abs([lindex $item 2] - $fab_x) + abs([lindex $item 3] - $fab_y)}]
    if {$best < 0 || $distance < $best} { set best $distance; set insert $index }
    incr index
  }
}
set core_order [lmap item $core_order { lindex $item 1 }]

set chains {}
set next_core 0
set next_fab  0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length  [expr {$base + ($chain < $extra)}]
  set members {}
  if {$next_fab < $fab_count && $insert < [chain_start [expr {$chain + 1}]] - 1} {
    set lead [expr {max(1, min($insert - [chain_start $chain], $length - 2))}]
    set take [expr {min($fab_count - $next_fab, $length - 1 - $lead)}]
    lappend members {*}[lrange $core_order $next_core [expr {$next_core + $lead - 1}]]
    lappend members {*}[lrange $fab_order $next_fab [expr {$next_fab + $take - 1}]]
    incr next_core $lead
    incr next_fab $take
    set insert [chain_start [expr {$chain + 1}]]
  }
  set fill [expr {$length - [llength $members]}]
  lappend members {*}[lrange $core_order $next_core [expr {$next_core + $fill - 1}]]
  incr next_core $fill

  # No chain may end on a first synchronizer stage
  set last [expr {$length - 1}]
  if {[first_stage [lindex $members $last]]} {
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      set other [lindex $members $k]
      if {![first_stage $other] && [dict get $domain_of [$other getName]] eq "clk_core"} {
        set members [lreplace $members $k $k [lindex $members $last]]
        set members [lreplace $members $last $last $other]
        break
      }
    }
  }
  # No first stage may feed a lockup latch either: where the domain
  # changes, a first stage trades places with the nearest flop of its own
  # run that is no first stage
  for {set k 0} {$k < $last} {incr k} {
    set here [lindex $members $k]
    set domain [dict get $domain_of [$here getName]]
    if {$domain eq [dict get $domain_of [[lindex $members [expr {$k + 1}]] getName]] || ![first_stage $here]} continue
    set swapped 0
    for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $members $j]
      if {[dict get $domain_of [$other getName]] ne $domain} break
      if {![first_stage $other]} {
        set members [lreplace $members $j $j $here]
        set members [lreplace $members $k $k $other]
        set swapped 1
        break
      }
    }
    if {!$swapped} { error "chain $chain: first stage [$here getName] ends a run that has no other flop" }
  }
  lappend chains $members
}
if {$next_core != [llength $core_order] || $next_fab != $fab_count} {
  error "scan order lost flops: core $next_core of [llength $core_order], fabric $next_fab of $fab_count"
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block $name]
  }
  return [$iterm getNet]
}

set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $flow_dir/scan_chains.rpt w]
set lockups 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]

  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }

  set previous ""
  set latches 0
  foreach inst $members {
    set domain [dict get $domain_of [$inst getName]]
    if {$previous ne "" && [dict get $domain_of [$previous getName]] ne $domain} {
      # A latch on the launching clock holds the bit for the other domain
      if {[first_stage $previous]} { error "chain $chain: lockup latch behind first stage [$previous getName]" }
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [output_net $latch Q "scan_lockup_${chain}_${latches}_q"]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set net [output_net $inst QN "scan_net_${chain}_[$inst getId]"]
    set previous $inst
  }

  # The port keeps its buffer, which now reads the chain's last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne ""} { $driver disconnect }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }

  incr lockups $latches
  puts $report [format "chain %2d  flops %5d  lockups %d  first %s  last %s" $chain [llength $members] $latches \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# Tie cells that fed only the scan outputs are left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "removing unloaded tie cell [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

global_connect
require_supplies
puts "scan stitch: $total flops in $scan_chains chains of $base to [expr {$base + ($extra > 0)}], $lockups lockup latches"
write_stage 5_scan_stitch
