# ----------------------------------------------------------------------
# common.tcl    Library loading and stage hand-over
# ----------------------------------------------------------------------

source flow/settings.tcl

# With corners, the slow corner reads SS and the fast one FF; the SRAM
# views are typical and serve both.
proc load_libraries {{corners {}}} {
  global tech_lef cell_lefs lef_dir lib_dir macro_names vt_flavors
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_names { read_lef $lef_dir/$macro.lef }
  if {$corners eq ""} {
    read_cell_libraries SS {}
    foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
    return
  }
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    read_cell_libraries $process [list -corner $corner]
    foreach macro $macro_names { read_liberty -corner $corner $lib_dir/$macro.lib }
  }
}

proc read_cell_libraries {process options} {
  global lib_dir vt_flavors
  foreach vt $vt_flavors {
    foreach group {SIMPLE INVBUF AO OA} {
      read_liberty {*}$options [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]
    }
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}

proc read_stage {name {corners {}}} {
  global flow_dir
  load_libraries $corners
  read_db $flow_dir/$name.odb
}

set both_corners {slow SS fast FF}

proc read_constraints {} {
  global func_sdc platform_dir dont_use
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

# Behind the tree both modes are timed, each at both corners. The scenes
# slow and fast of the corners belong to func.
proc read_modes {} {
  global func_sdc shift_sdc platform_dir dont_use lib_dir macro_names
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
  foreach {scene process} {shift_slow SS shift_fast FF} {
    set files [lmap lib [get_libs *_${process}_*] { get_property $lib filename }]
    foreach macro $macro_names { lappend files $lib_dir/$macro.lib }
    define_scene $scene -mode shift -liberty $files
  }
}

# Port delays count from a register at the mean clock arrival, which the
# SDC picks as it is read. Once the tree has parasitics it is read again,
# or the pick follows the arrivals without wires.
proc reread_sdc {} {
  global func_sdc shift_sdc
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
}

proc write_stage {name} {
  global flow_dir
  write_db  $flow_dir/$name.odb.tmp
  write_def $flow_dir/$name.def
  file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}

# The first supply pin that no net reaches stops the flow
proc require_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} { puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
}

# check_setup must find nothing: no unconstrained endpoint, no unclocked
# register, no loop. A spare flop is the one exception, and only while
# its clock pin sits on its own group's tie-low net.
proc spare_clock_held {name} {
  if {![regexp {^(spare_g[0-9]+)_[a-z0-9_]+$} $name -> group]} { return 0 }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return 0 }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getName] ne "${group}_lo"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ne "${group}_tielo"} { return 0 }
  }
  return 1
}

proc require_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set kept {}
  set spares 0
  foreach line [split [read [set handle [open $report]]] "\n"][close $handle] {
    if {[regexp {^\s+(\S+)/CLK$} $line -> name] && [spare_clock_held $name]} {
      incr spares
      continue
    }
    if {[string trim $line] ne ""} { lappend kept $line }
  }

  # A heading left with no pins under it was the spares' alone
  set text {}
  foreach line $kept next [lrange $kept 1 end] {
    if {[regexp {unclocked register/latch pin} $line] && ![regexp {^\s} $next]} continue
    lappend text $line
  }
  set text [join $text "\n"]
  if {$text ne ""} {
    puts $text
    error "check_setup found gaps in the constraints, see $report"
  }
  puts "check_setup: clean but for $spares spare flops, clocks held low"
}

# Macros lie inside the core, on the grid, unturned and apart
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { error "macro $name is turned to [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { error "macro $name is off the manufacturing grid" }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 9} { error "[llength $macros] macros found, nine expected" }
}

# ----------------------------------------------------------------------
# Figures shared by the stages after the tree
# ----------------------------------------------------------------------

# Standard cells without taps, fill and macros
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set cells 0
  set slvt  0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [dict create cells $cells area $area slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
}

proc report_slvt {stage} {
  global slvt_cap_pct
  set figures [cell_figures]
  puts [format "%s: %d cells, %.1f um2, SLVT %.2f%%" $stage [dict get $figures cells] [dict get $figures area] [dict get $figures slvt_pct]]
  if {[dict get $figures slvt_pct] > $slvt_cap_pct} { error "SLVT share over $slvt_cap_pct% after $stage" }
}

# Setup and hold by corner, in ps
proc report_corners {stage} {
  foreach scene [sta::scenes] {
    set setup [sta::worst_slack_scene $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f" $stage [$scene name] \
      [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui $hold]]
  }
}

# Clock arrival of the registers on port paths against the mean of all
# registers of their clock, at the slow corner (late) and the fast corner
# (early)
# Clock pins of the flops of a clock, without gates and SRAMs
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] && ![string match fakeram* $cell]} { lappend pins $pin }
  }
  return $pins
}

proc report_port_registers {stage} {
  global port_groups
  foreach {clock ports} $port_groups {
    set all [register_clock_pins $clock]
    set inputs  [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
      if {$clock_pin ne ""} { lappend pins $clock_pin }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set values [lmap pin $all { get_property $pin $property }]
      set mean   [expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}]
      set spread [lmap pin $pins { expr {[get_property $pin $property] - $mean} }]
      puts [format "%s %s %s: mean %.1f ps, %d port registers from %+.1f to %+.1f ps" $stage $clock $corner $mean \
        [llength $pins] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
    }
  }
}

# Lead of each SRAM clock over the mean of the registers that drive its
# inputs, at the slow corner (late) and the fast corner (early)
proc sram_input_registers {name} {
  set registers {}
  foreach pin [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { lappend registers $pin }
  }
  return $registers
}

proc sram_lead {name registers property} {
  set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $registers { get_property $pin $property }]] / max([llength $registers], 1)}]
  expr {$mean - [get_property [sta::find_pin $name/clk] $property]}
}

proc sram_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
  }
  lsort $names
}

# Worst slack into a macro's data pins or out of its read data, in one
# scene
proc sram_slack {name side delay scene} {
  set cell [get_cells $name]
  if {$side eq "in"} {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} { lappend pins $pin }
    }
    set ends [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1]
  } else {
    set ends [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
      -path_delay $delay -scenes $scene -group_path_count 1]
  }
  set slacks [lmap end $ends { get_property $end slack }]
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "nan"}
}

# Root buffer of an SRAM's branch, behind the halfway buffer if any
proc sram_branch_root {name} {
  set block [ord::get_db_block]
  set net   [[[$block findInst $name] findITerm clk] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sram_clock_* [$driver getName]]} { error "no branch root found for $name" }
    if {[string match sram_clock_root_* [$driver getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

# Delay buffers ahead of a branch root, nearest first
proc sram_delay_chain {root} {
  set chain {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sram_clock_delay_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# One more delay buffer straight ahead of a branch root, at its place
proc add_sram_delay {root} {
  global sram_delay_buffer
  set block  [ord::get_db_block]
  set index  [string range [$root getName] [string length sram_clock_root_] end]
  set count  0
  while {[$block findInst sram_clock_delay_${index}_$count] ne "NULL"} { incr count }
  set name   sram_clock_delay_${index}_$count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_delay_buffer] $name]
  set input  [[$root findITerm A] getNet]
  set output [odb::dbNet_create $block ${name}_out]
  $root setDoNotTouch 0
  [$root findITerm A] disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  [$root findITerm A] connect $output
  $root setDoNotTouch 1
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}

# The delay buffer straight ahead of a branch root taken out
proc remove_sram_delay {root} {
  set buffer [lindex [sram_delay_chain $root] 0]
  if {$buffer eq ""} { error "[$root getName] has no delay buffer to take out" }
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $root setDoNotTouch 0
  [$root findITerm A] disconnect
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  [$root findITerm A] connect $input
  $root setDoNotTouch 1
  return $input
}

# The size of the delay buffer next to a branch root that brings the
# lead nearest the aim; returns the distance left
proc size_sram_delay {name registers root} {
  global sram_lead_aim sram_delay_sizes
  set buffer [lindex [sram_delay_chain $root] 0]
  set error  [expr {abs([sram_lead $name $registers arrival_min_rise] - $sram_lead_aim)}]
  if {$buffer eq ""} { return $error }
  set best [$buffer getMaster]
  $buffer setDoNotTouch 0
  foreach size $sram_delay_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set next [expr {abs([sram_lead $name $registers arrival_min_rise] - $sram_lead_aim)}]
    if {$next < $error} {
      set best  [$buffer getMaster]
      set error $next
    }
  }
  $buffer swapMaster $best
  $buffer setDoNotTouch 1
  return $error
}

# The fewest whole delay buffers that leave the lead above the aim, and
# one more, each with the best size next to the root; the closer of the
# two stays. New nets have no parasitics until the next estimate or
# extraction, and the buffers stand side by side, so their pin loads are
# what counts.
proc tune_sram_lead {name registers} {
  global sram_lead_aim sram_delay_limit
  set root [sram_branch_root $name]
  while {[sram_lead $name $registers arrival_min_rise] < $sram_lead_aim && [llength [sram_delay_chain $root]]} {
    remove_sram_delay $root
  }
  while {[llength [sram_delay_chain $root]] < $sram_delay_limit} {
    add_sram_delay $root
    if {[sram_lead $name $registers arrival_min_rise] < $sram_lead_aim} {
      remove_sram_delay $root
      break
    }
  }

  set fewer [size_sram_delay $name $registers $root]
  if {[llength [sram_delay_chain $root]] < $sram_delay_limit} {
    add_sram_delay $root
    if {[size_sram_delay $name $registers $root] >= $fewer} { remove_sram_delay $root }
  }
  sram_lead $name $registers arrival_min_rise
}

# Every SRAM's chain sized to the aim on the parasitics at hand; returns
# the branch roots whose chains changed
proc tune_sram_leads {stage} {
  set changed {}
  foreach name [sram_instances] {
    set root   [sram_branch_root $name]
    set before [lmap buffer [sram_delay_chain $root] { list [$buffer getName] [[$buffer getMaster] getName] }]
    set lead   [tune_sram_lead $name [sram_input_registers $name]]
    set chain  [sram_delay_chain $root]
    set after  [lmap buffer $chain { list [$buffer getName] [[$buffer getMaster] getName] }]
    set sizes  [lmap buffer $chain { string map {_ASAP7_75t_L ""} [[$buffer getMaster] getName] }]
    puts [format "%s: SRAM lead %s %.1f ps at the fast corner, delay buffers %s" $stage $name $lead \
      [expr {[llength $sizes] ? [join $sizes " "] : "none"}]]
    if {$before ne $after} { lappend changed $root }
  }
  return $changed
}

# With required set, every lead at the fast corner must lie in the band.
# Setup binds at the slow corner, input hold at the fast corner and read
# hold at the slow one, where the lead is longest and the macros' typical
# delays are not.
proc report_sram_leads {stage report {required 0}} {
  global sram_lead_least sram_lead_most
  set handle [open $report w]
  puts $handle [format "%-34s %9s %8s %8s %9s %9s %9s %9s %9s" SRAM registers "lead SS" "lead FF" \
    "setup in" "setup out" "hold in" "hold out" "hold out"]
  puts $handle [format "%-34s %9s %8s %8s %9s %9s %9s %9s %9s" "" "" "" "" SS SS FF FF SS]
  set leads {}
  foreach name [sram_instances] {
    set registers [sram_input_registers $name]
    set slow [sram_lead $name $registers arrival_max_rise]
    set fast [sram_lead $name $registers arrival_min_rise]
    lappend leads $fast
    puts $handle [format "%-34s %9d %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name [llength $registers] $slow $fast \
      [sram_slack $name in max slow] [sram_slack $name out max slow] \
      [sram_slack $name in min fast] [sram_slack $name out min fast] [sram_slack $name out min slow]]
  }
  puts $handle "leads and slacks in ps, functional mode"
  close $handle
  puts [read [set handle [open $report]]][close $handle]
  set least [tcl::mathfunc::min {*}$leads]
  set most  [tcl::mathfunc::max {*}$leads]
  puts [format "%s: SRAM clock lead at the fast corner %.1f to %.1f ps" $stage $least $most]
  if {$least < $sram_lead_least || $most > $sram_lead_most} {
    set message "an SRAM clock lead at the fast corner lies outside $sram_lead_least to $sram_lead_most ps"
    if {$required} { error $message }
    puts "warning: $message"
  }
}

# Hold slack in every scene at least the floor, in ps
proc require_hold {floor} {
  foreach scene [sta::scenes] {
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$hold < $floor} { error [format "hold WNS %.1f ps in %s, under the floor of %.1f ps" $hold [$scene name] $floor] }
  }
}
