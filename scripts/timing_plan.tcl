# ----------------------------------------------------------------------
# timing_plan.tcl    Setup of a finished layout by path class, at the
#                    period that CORE_PERIOD_PS gives the func SDC
# ----------------------------------------------------------------------

# Reads a stage of a flow folder, extracts its wires, and lists for each
# path class the functional setup ends at the slow corner that keep less
# than the aim: how many, the worst slack, and the worst path's data
# delay, clock skew and logic depth. The classes are those of the Design
# Specification, section 11.

source flow/common.tcl

set stage  [expr {[info exists ::env(PLAN_STAGE)] ? $::env(PLAN_STAGE) : "final"}]
set report $::env(PLAN_REPORT)
set aim    [expr {[info exists ::env(PLAN_AIM_PS)] ? $::env(PLAN_AIM_PS) : 25}]

read_stage $stage $both_corners
set ::clock_tree_built 1
read_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
reread_sdc

proc pin_instance {pin} {
  if {[get_property $pin is_port]} { return "" }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc ref_of {inst} {
  if {$inst eq ""} { return "" }
  return [get_property [get_cells $inst] ref_name]
}

proc unit_of {inst} {
  set first [lindex [split $inst .] 0]
  if {[string match u_* $first]} { return $first }
  return top
}

# The class of a late path by its two ends
proc classify {path_end} {
  set start      [get_property $path_end startpoint]
  set end        [get_property $path_end endpoint]
  set start_inst [pin_instance $start]
  set end_inst   [pin_instance $end]
  set start_ref  [ref_of $start_inst]
  set end_ref    [ref_of $end_inst]
  set start_unit [expr {$start_inst eq "" ? "port" : [unit_of $start_inst]}]
  set end_unit   [expr {$end_inst eq "" ? "port" : [unit_of $end_inst]}]
  if {[string match fakeram* $start_ref]} { return sram_read }
  if {[string match fakeram* $end_ref]}   { return sram_write }
  if {[string match u_map* $end_unit] || [string match u_map* $start_unit]} { return map_loop }
  if {$start_inst eq "" || $end_inst eq ""} { return ports }
  if {$end_unit eq "u_array"} {
    if {$start_unit eq "u_array"} { return array_mac }
    return array_fanout
  }
  if {$end_unit eq "u_energy" || $start_unit eq "u_energy"} { return energy }
  if {$end_unit eq "u_sort" || $start_unit eq "u_sort"} { return sort }
  if {[string match u_pkt* $end_unit] || $end_unit eq "u_bridge" || $start_unit eq "u_bridge"} { return packet }
  return other
}

proc clock_arrival {path_end which} {
  set pin [get_property $path_end $which]
  if {[get_property $pin is_port]} { return 0.0 }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  if {$clock_pin eq ""} { set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == clk"] }
  if {$clock_pin eq ""} { return 0.0 }
  return [get_property $clock_pin arrival_max_rise]
}

set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $aim -sort_by_slack]

set classes {}
foreach path_end $ends {
  set class [classify $path_end]
  set slack [get_property $path_end slack]
  if {![dict exists $classes $class]} {
    set points [get_property $path_end points]
    set depth  [expr {([llength $points] - 1) / 2}]
    set launch [clock_arrival $path_end startpoint]
    set data   [expr {[get_property $path_end arrival] - $launch}]
    dict set classes $class [dict create count 0 worst $slack data $data depth $depth \
      skew [expr {[clock_arrival $path_end endpoint] - $launch}] \
      start [get_full_name [get_property $path_end startpoint]] end [get_full_name [get_property $path_end endpoint]]]
  }
  dict with classes $class { incr count }
}

set handle [open $report w]
puts $handle [format "Setup at the slow corner, func, clk_core period %s ps, ends under %s ps of slack, stage %s" \
  [get_property [get_clocks clk_core] period] $aim $stage]
puts $handle [format "%-14s %6s %8s %8s %7s %6s  %s" class ends "worst" "data" "skew" depth "worst path"]
dict for {class figures} $classes {
  dict with figures {
    puts $handle [format "%-14s %6d %8.1f %8.1f %7.1f %6d  %s -> %s" $class $count $worst $data $skew $depth $start $end]
  }
}
puts $handle "slack, data delay (from the launching clock pin) and skew (capture less launch clock arrival) in ps"
close $handle
puts [read [set handle [open $report]]][close $handle]
report_corners $stage
