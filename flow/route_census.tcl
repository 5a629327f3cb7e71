# ----------------------------------------------------------------------
# route_census.tcl    Nets that cross the corridor under the reference
#                     macros, by class, from the global route's guides
# ----------------------------------------------------------------------

# Reads the global route's database (CENSUS_STAGE, default
# 10_global_route) and writes $flow_dir/CENSUS_STAGE.census.rpt: for
# three vertical cut lines under roots 1 and 2 (the middle of root 1, the
# gap between roots 1 and 2 and the middle of root 2), the nets whose
# guides cross the line within census_band um below the macros' lower
# edge, counted by class; then the class of every net that the
# congestion report names at an edge over its derated capacity.
#
# Classes, the first that holds:
#   clock       a net that reaches a clock pin
#   scan        a net that reaches a scan enable or scan input pin only
#   read data   on a path of logic from a reference macro's read data to
#               a read register of the reference store
#   read slices on a path of logic from a read register to the store's
#               output registers (the join of the channels at sixteen
#               rows)
#   references  on a path of logic from the store's output registers
#               (pss_reference, amb_reference) to the next registers
#   write data  on a path of logic from the store's word assembly to the
#               macros' write data
#   macro control  on a path of logic into a reference macro's address,
#               enable or write enable
#   array       reaching a register of the correlator array (its
#               reference delay lines among them) first
#   to UNIT     reaching a register or macro of another unit first
#               (the report lists the units)

source flow/common.tcl

set stage [expr {[info exists ::env(CENSUS_STAGE)] ? $::env(CENSUS_STAGE) : "10_global_route"}]
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set census_band 14.0

proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "census: no instance $name" }
  return [$inst getBBox]
}

# ----------------------------------------------------------------------
# Cones of logic
# ----------------------------------------------------------------------

proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

# Nets reached forward from the given nets through logic
proc forward_cone {nets} {
  set seen [dict create]
  set work $nets
  while {[llength $work]} {
    set next {}
    foreach net $work {
      set name [$net getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![combinational $inst]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set work $next
  }
  return $seen
}

# Nets reached backward from the given nets through logic
proc backward_cone {nets} {
  set seen [dict create]
  set work $nets
  while {[llength $work]} {
    set next {}
    foreach net $work {
      set name [$net getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![combinational $inst]} continue
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
        }
      }
    }
    set work $next
  }
  return $seen
}

proc both {a b} {
  set result [dict create]
  dict for {name _} $a { if {[dict exists $b $name]} { dict set result $name 1 } }
  return $result
}

set macro_out {}
set read_in   {}
set ref_out   {}
set slice_out {}
set write_out {}
set write_in  {}
set control_in {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_ref_store.u_sram_*.u_macro $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match rd_out* $pin]} { lappend macro_out [$iterm getNet] }
      if {[string match wd_in* $pin]}  { lappend write_in [$iterm getNet] }
      if {[$iterm isInputSignal] && ([string match addr_in* $pin] || $pin in {ce_in we_in})} {
        lappend control_in [$iterm getNet]
      }
    }
  } elseif {[string match u_ref_store.read_word* $name] && [[$inst getMaster] isSequential]} {
    set d [$inst findITerm D]
    if {$d ne "NULL" && [$d getNet] ne "NULL"} { lappend read_in [$d getNet] }
    set q [$inst findITerm QN]
    if {$q eq "NULL"} { set q [$inst findITerm Q] }
    if {$q ne "NULL" && [$q getNet] ne "NULL"} { lappend slice_out [$q getNet] }
  } elseif {([string match u_ref_store.pss_reference* $name] || [string match u_ref_store.amb_reference* $name]) \
              && [[$inst getMaster] isSequential]} {
    set q [$inst findITerm QN]
    if {$q eq "NULL"} { set q [$inst findITerm Q] }
    if {$q ne "NULL" && [$q getNet] ne "NULL"} { lappend ref_out [$q getNet] }
  } elseif {[string match u_ref_store.write_data* $name] && [[$inst getMaster] isSequential]} {
    set q [$inst findITerm QN]
    if {$q eq "NULL"} { set q [$inst findITerm Q] }
    if {$q ne "NULL" && [$q getNet] ne "NULL"} { lappend write_out [$q getNet] }
  }
}
foreach {label list} {"read macro outputs" macro_out "read registers" read_in "output registers" ref_out \
                      "write registers" write_out "macro write inputs" write_in "macro control inputs" control_in} {
  if {![llength [set $list]]} { error "census: no $label found" }
}
set read_class  [both [forward_cone $macro_out] [backward_cone $read_in]]
set ref_class   [forward_cone $ref_out]
set ref_in {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match u_ref_store.pss_reference* $name] || [string match u_ref_store.amb_reference* $name]) \
        && [[$inst getMaster] isSequential]} {
    set d [$inst findITerm D]
    if {$d ne "NULL" && [$d getNet] ne "NULL"} { lappend ref_in [$d getNet] }
  }
}
set slice_class [both [forward_cone $slice_out] [backward_cone $ref_in]]
set write_class [both [forward_cone $write_out] [backward_cone $write_in]]
set control_class [backward_cone $control_in]

proc net_class {net} {
  global read_class slice_class ref_class write_class control_class
  set type [$net getSigType]
  if {$type eq "CLOCK"} { return clock }
  set name [$net getName]
  set scan 1
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]; continue }
    incr loads
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK clk}} { return clock }
    if {$pin ni {SE SI}} { set scan 0 }
  }
  if {$loads && $scan} { return scan }
  if {[dict exists $read_class $name]}  { return "read data" }
  if {[dict exists $slice_class $name]} { return "read slices" }
  if {[dict exists $ref_class $name]}   { return references }
  if {[dict exists $write_class $name]} { return "write data" }
  if {[dict exists $control_class $name]} { return "macro control" }
  return [destination $net]
}

# The unit of the first register or macro that a net reaches through
# logic, for the nets of no class above: array (the correlator array and
# its reference delay lines) or the unit's name
proc destination {net} {
  set seen [dict create]
  set work [list $net]
  while {[llength $work]} {
    set next {}
    foreach n $work {
      if {[dict exists $seen [$n getName]]} continue
      dict set seen [$n getName] 1
      if {[llength [$n getBTerms]]} { return "to ports" }
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[combinational $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
          continue
        }
        set unit [lindex [split [$inst getName] .] 0]
        if {$unit eq "u_array"} { return array }
        if {[string match u_* $unit]} { return "to [string range $unit 2 end]" }
        return "to other"
      }
    }
    set work $next
  }
  return "to other"
}

# ----------------------------------------------------------------------
# Cut lines
# ----------------------------------------------------------------------

set root1 [box_of u_ref_store.u_sram_root1.u_macro]
set root2 [box_of u_ref_store.u_sram_root2.u_macro]
set top   [expr {min([$root1 yMin], [$root2 yMin])}]
set map0  [box_of u_map0.u_sram.u_macro]
set bands [list "upper band" [expr {$top - round($census_band * $dbu)}] "middle band" [$map0 yMax]]
set cuts [list "root 1 middle" [expr {([$root1 xMin] + [$root1 xMax]) / 2}] \
               "roots 1-2 gap" [expr {([$root1 xMax] + [$root2 xMin]) / 2}] \
               "root 2 middle" [expr {([$root2 xMin] + [$root2 xMax]) / 2}]]
set classes {"read data" "read slices" references "write data" "macro control" clock scan array}

set out [open $flow_dir/$stage.census.rpt w]
puts $out "Nets crossing the corridor under roots 1 and 2 on $stage"
puts $out [format "%-16s %8s  %s%14s" "cut line" "x um" [join [lmap c $classes { format %14s $c }] ""] "to others"]
foreach {band low} $bands {
  puts $out ""
  puts $out [format "%s: %.2f to %.2f um (to the reference macros' lower edge)" $band \
    [expr {double($low) / $dbu}] [expr {double($top) / $dbu}]]
  set crossing [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    foreach {label x} $cuts {
      foreach guide $guides {
        set box [$guide getBox]
        if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $low && [$box yMin] < $top} {
          dict lappend crossing $label $net
          break
        }
      }
    }
  }
  foreach {label x} $cuts {
    set count [dict create]
    foreach c $classes { dict set count $c 0 }
    set nets [expr {[dict exists $crossing $label] ? [dict get $crossing $label] : {}}]
    foreach net $nets { dict incr count [net_class $net] }
    set others [dict filter $count script {c n} { expr {$c ni $classes} }]
    puts $out [format "%-16s %8.2f  %s%14d  total %d" $label [expr {double($x) / $dbu}] \
      [join [lmap c $classes { format %14d [dict get $count $c] }] ""] [tcl::mathop::+ 0 {*}[dict values $others]] [llength $nets]]
    puts $out [format "%-16s %8s  to others: %s" "" "" [join [lmap {c n} [lsort -stride 2 -index 1 -integer -decreasing $others] { format {%s %d} [string range $c 3 end] $n }] {, }]]
    puts "census $band, $label: [llength $nets] nets, [join [lmap {c n} $count { format {%s %d} $c $n }] {, }]"
  }
}

# ----------------------------------------------------------------------
# Nets at the edges over their derated capacity
# ----------------------------------------------------------------------

puts $out ""
puts $out "Nets at the gcell edges over the derated capacity (congestion report)"
# The router writes the report only where an edge is over; then its log
# must name none either
set report $flow_dir/$stage.congestion.rpt
if {![file exists $report]} {
  set stream [open $flow_dir/$stage.log]
  set named [regexp -all {GRT-9010} [read $stream]]
  close $stream
  if {$named} { error "census: the log names edges over, but there is no congestion report $report" }
  puts $out "none: no congestion report, and the global route's log names no edge over"
  set report ""
}
set edges 0
if {$report ne ""} {
set stream [open $report]
set sources {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> list]} {
    set sources [regsub -all {net:} $list {}]
  } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> ex ey]} {
    incr edges
    set count [dict create]
    foreach c $classes { dict set count $c 0 }
    foreach name $sources {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "census: the congestion report names $name, which the database lacks" }
      dict incr count [net_class $net]
    }
    puts $out [format "edge at %7.2f %7.2f um: %3d nets, %s" $ex $ey [llength $sources] \
      [join [lmap {c n} $count { if {!$n} continue; format {%s %d} $c $n }] {, }]]
  }
}
close $stream
if {!$edges} { error "census: the congestion report $report names no edge" }
}
close $out
puts [expr {$report eq "" ? "census: no edge over, no congestion report" : "census: $edges edges over in the congestion report"}]
