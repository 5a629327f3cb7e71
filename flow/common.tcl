# ----------------------------------------------------------------------
# common.tcl    Library loading and stage hand-over
# ----------------------------------------------------------------------

source flow/settings.tcl

proc load_libraries {} {
  global tech_lef cell_lefs lef_dir lib_dir macro_names vt_flavors
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_names { read_lef $lef_dir/$macro.lef }
  foreach vt $vt_flavors {
    foreach group {SIMPLE INVBUF AO OA} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
}

proc read_stage {name} {
  global flow_dir
  load_libraries
  read_db $flow_dir/$name.odb
}

proc read_constraints {} {
  global func_sdc platform_dir dont_use
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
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
