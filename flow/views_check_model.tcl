# ----------------------------------------------------------------------
# views_check_model.tcl    Timing model read back and timed at a top
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl

set corner  [view_corner]
set process [dict get $view_processes $corner]
set source  [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : $views_dir}]
set model   $source/cse_top_$corner.lib
set prefix  "views $corner model"

# Held by case analysis in functional mode, and inputs without hold
set held_inputs    {scan_en scan_mode}
set no_hold_inputs {rst_core_n rst_fab_n}
set clocks         {clk_core clk_fab}

# A model may read less slack than the flat block, by 10 ps at most,
# but never more. The Liberty values have two decimals, so a check may
# gain 0.01 ps from rounding.
set pessimism 10.0
set rounding  0.01

read_cell_libraries $process {}
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
read_quietly read_liberty $model
set cell [lindex [get_lib_cells -quiet cse_top_$corner/cse_top] 0]
if {$cell eq ""} { error "$model has no cell cse_top in library cse_top_$corner" }

# ----------------------------------------------------------------------
# Pins and arcs
# ----------------------------------------------------------------------

set ports [netlist_ports $source/cse_top.v]
set bits  [port_bits $ports]
dict for {name direction} $bits {
  set pin [$cell find_liberty_port $name]
  if {$pin eq "NULL" || $pin eq ""} { fault "no pin $name"; continue }
  if {[get_property $pin direction] ne $direction} { fault "$name is [get_property $pin direction], not $direction" }
}

# Arcs by the pin they end at. A clock tree arc has no start pin, and
# asking for one crashes sta.
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  dict lappend arcs [get_name [$arc_set to]] [$arc_set role]
}
dict for {name direction} $bits {
  if {$name in $clocks} {
    set wanted {{min clock tree path} {max clock tree path}}
  } elseif {$direction eq "output"} {
    set wanted {{Reg Clk to Q}}
  } elseif {$name in $held_inputs} {
    set wanted {}
  } elseif {$name in $no_hold_inputs} {
    set wanted {setup}
  } else {
    set wanted {setup hold}
  }
  set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  foreach role $wanted {
    if {$role ni $roles} { fault "$name has no $role arc" }
  }
}
verdict $prefix $model
puts "$prefix: [dict size $bits] pins and [llength [$cell timing_arc_sets]] arc sets"

# ----------------------------------------------------------------------
# Top around the model
# ----------------------------------------------------------------------

# The model is the only cell of a top with the same ports, which the
# stand-alone functional constraints name
set wrapper $views_work/check_$corner/cse_views_top.v
file mkdir [file dirname $wrapper]
set names [lmap port $ports { lindex $port 2 }]
set text "module cse_views_top ([join $names {, }]);\n"
foreach port $ports {
  lassign $port direction range name
  append text "  $direction [string trim "$range $name"];\n"
}
append text "  cse_top u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);\n"
append text "endmodule\n"
write_text $wrapper $text

read_verilog $wrapper
link_design cse_views_top
read_quietly read_sdc $source/cse_top_func_$corner.sdc

# The asynchronous resets end at setup arcs of the model, which their
# bound without clock latency leaves unconstrained here. Only they may
# show up.
set report $views_work/check_$corner/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set allowed [lmap name $no_hold_inputs { string cat u_block/ $name }]
foreach line [split [string trim [read_text $report]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line in $allowed || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
  fault "check_setup: $line"
}

# ----------------------------------------------------------------------
# Port checks against the flat block
# ----------------------------------------------------------------------

# Every check of the flat block, resets included, as the worst slack
# from or to the pin
set flat  [read_text $views_work/ports_func_$corner.txt]
set sides [lmap {port side slack} $flat { list $port $side }]
foreach name $no_hold_inputs {
  if {[list $name max] ni $sides} { fault "the flat block has no setup check on $name" }
}
set compared   0
set changes    {}
set optimistic {}
foreach {port side slack} $flat {
  set object [get_ports $port]
  set option [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  set slacks [lmap end [find_timing_paths $option $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    get_property $end slack
  }]
  if {![llength $slacks]} { fault "$port $side is not timed"; continue }
  set here   [tcl::mathfunc::min {*}$slacks]
  set change [expr {$here - $slack}]
  lappend changes $change
  incr compared
  if {$port in $no_hold_inputs} {
    puts [format "%s: %s %s, slack %.2f ps, %.2f ps in the flat block, model less flat block %+.2f ps" \
      $prefix $port $side $here $slack $change]
  }
  if {$change > $rounding} {
    lappend optimistic [list $change $port $side $here $slack]
  } elseif {$change < -$pessimism} {
    fault [format "%s %s: slack %.2f ps, %.2f ps in the flat block, more than %.0f ps less" $port $side $here $slack $pessimism]
  }
}
foreach entry [lsort -real -decreasing -index 0 $optimistic] {
  lassign $entry change port side here slack
  fault [format "%s %s: slack %.2f ps, %.2f ps in the flat block, %.2f ps more" $port $side $here $slack $change]
}
if {!$compared} {
  fault "no port check of ports_func_$corner.txt is timed"
} else {
  puts [format "%s: %d port checks, resets included, model less flat block %+.2f to %+.2f ps, %d more than %.2f ps" \
    $prefix $compared [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes] [llength $optimistic] $rounding]
}
verdict $prefix "the top around $model"
puts "$prefix: [file tail $model] reads back and times at a top"
