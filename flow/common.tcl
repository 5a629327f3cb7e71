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
# register, no loop
proc require_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set text [string trim [read [set handle [open $report]]]][close $handle]
  if {$text ne ""} {
    puts $text
    error "check_setup found gaps in the constraints, see $report"
  }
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
proc report_sram_leads {stage report {required 0}} {
  global sram_lead_least
  set handle [open $report w]
  puts $handle [format "%-34s %9s %10s %10s" SRAM registers "slow ps" "fast ps"]
  set least {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [sta::find_pin $name/clk]
    set registers {}
    foreach pin [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} { lappend registers $pin }
    }
    set leads {}
    foreach property {arrival_max_rise arrival_min_rise} {
      set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $registers { get_property $pin $property }]] / max([llength $registers], 1)}]
      lappend leads [expr {$mean - [get_property $clock_pin $property]}]
    }
    lappend least [lindex $leads 1]
    puts $handle [format "%-34s %9d %10.1f %10.1f" $name [llength $registers] {*}$leads]
  }
  close $handle
  puts [read [set handle [open $report]]][close $handle]
  set least [tcl::mathfunc::min {*}$least]
  puts [format "%s: SRAM clock lead at the fast corner, least %.1f ps" $stage $least]
  if {$least < $sram_lead_least} {
    if {$required} { error "an SRAM clock leads its input registers by less than $sram_lead_least ps at the fast corner" }
    puts "warning: an SRAM clock leads its input registers by less than $sram_lead_least ps at the fast corner"
  }
}

# Hold slack in every scene at least the floor, in ps
proc require_hold {floor} {
  foreach scene [sta::scenes] {
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$hold < $floor} { error [format "hold WNS %.1f ps in %s, under the floor of %.1f ps" $hold [$scene name] $floor] }
  }
}
