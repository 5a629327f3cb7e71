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

# The model's check arcs hold the block's inner port paths, of up to
# about 100 ps, without the 5% derates, which the top gives to delays
# only. Port checks may move by a tenth of that.
set tolerance 10.0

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

# The resets' bound ignores the clock latency that the model folds into
# their arcs, so they are not compared
lassign [compare_ports $views_work/ports_func_$corner.txt $tolerance $no_hold_inputs] compared least greatest untimed
foreach check $untimed { fault "$check is not timed" }
verdict $prefix "the top around $model"
puts [format "%s: %d port checks, model less flat block %+.2f to %+.2f ps, resets aside" $prefix $compared $least $greatest]
puts "$prefix: [file tail $model] reads back and times at a top"
