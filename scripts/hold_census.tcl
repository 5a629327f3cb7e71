# ----------------------------------------------------------------------
# hold_census.tcl    Hold cells of a routed stage by path class and unit
# ----------------------------------------------------------------------

source flow/common.tcl

set stage  [expr {[info exists ::env(CENSUS_STAGE)] ? $::env(CENSUS_STAGE) : "final"}]
set report $::env(CENSUS_REPORT)
set csv    $::env(CENSUS_CSV)

read_stage $stage $both_corners
set ::clock_tree_built 1
read_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
reread_sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc unit_of {name} {
  set first [lindex [split $name .] 0]
  if {[string match u_* $first]} { return $first }
  return top
}

proc pin_instance {pin} {
  if {[get_property $pin is_port]} { return "" }
  return [get_full_name [get_cells -of_objects $pin]]
}

# Each hold cell takes the class of the worst hold path through it over
# the four scenes. The unit is that of the path's end, or of its start
# for read data.
proc classify {path_end} {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set start_inst [pin_instance $start]
  set end_inst   [pin_instance $end]
  set end_pin    [expr {[get_property $end is_port] ? [get_full_name $end] : [get_property $end lib_pin_name]}]
  set end_ref    [expr {$end_inst eq "" ? "" : [get_property [get_cells $end_inst] ref_name]}]
  set start_ref  [expr {$start_inst eq "" ? "" : [get_property [get_cells $start_inst] ref_name]}]
  if {[string match fakeram* $end_ref]} {
    switch -glob -- $end_pin {
      addr_in* { set class sram_address }
      wd_in*   { set class sram_write_data }
      default  { set class sram_enables }
    }
    return [list $class [unit_of $end_inst] $end_inst]
  }
  if {[string match fakeram* $start_ref]} {
    return [list sram_read_data [unit_of $start_inst] $start_inst]
  }
  if {($end_inst ne "" && ($end_pin eq "SI" || [string match DLL* $end_ref]))
      || ($end_inst eq "" && [string match scan_out* [get_full_name $end]])} {
    set unit [expr {$end_inst eq "" ? "top" : [unit_of $end_inst]}]
    return [list scan_shift $unit ""]
  }
  if {$start_inst eq "" || $end_inst eq ""} {
    set unit [expr {$end_inst eq "" ? [unit_of $start_inst] : [unit_of $end_inst]}]
    if {$start_inst eq "" && $end_inst eq ""} { set unit top }
    return [list ports $unit ""]
  }
  set from [get_full_name [get_property $path_end startpoint_clock]]
  set to   [get_full_name [get_property $path_end endpoint_clock]]
  if {$from ne $to} { return [list shift_crossing [unit_of $end_inst] ""] }
  return [list register [unit_of $end_inst] ""]
}

set counts [dict create]
set masters [dict create]
set unclassified {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr total
  dict incr masters [$master getName]
  set total_area [expr {$total_area + $area}]
  set worst ""
  foreach path_end [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
  }
  if {$worst eq ""} {
    lappend unclassified [$inst getName]
    continue
  }
  set key [classify $worst]
  set slack [get_property $worst slack]
  if {![dict exists $counts $key]} { dict set counts $key [list 0 0.0 $slack] }
  lassign [dict get $counts $key] n a s
  dict set counts $key [list [incr n] [expr {$a + $area}] [expr {min($s, $slack)}]]
}

set classes {sram_address sram_write_data sram_enables sram_read_data scan_shift ports shift_crossing register}
set handle [open $csv w]
puts $handle "class,unit,macro,cells,area_um2,worst_slack_ps"
set text [open $report w]
puts $text "Hold cells of $stage by the class of the worst hold path through each"
puts $text "(four scenes: func and shift at SS and FF, on the stage's extraction)\n"
puts $text [format "%-16s %-14s %-34s %7s %9s %11s" class unit macro cells "area um2" "slack ps"]
set by_class [dict create]
foreach class $classes {
  set keys [lsort [lsearch -all -inline -index 0 [dict keys $counts] $class]]
  foreach key $keys {
    lassign $key c unit macro
    lassign [dict get $counts $key] n a s
    puts $handle [format "%s,%s,%s,%d,%.2f,%.1f" $c $unit $macro $n $a $s]
    puts $text [format "%-16s %-14s %-34s %7d %9.2f %11.1f" $c $unit [expr {$macro eq "" ? "-" : $macro}] $n $a $s]
    dict incr by_class $class $n
  }
}
close $handle
puts $text ""
foreach class $classes {
  set n [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]
  puts $text [format "class %-16s %7d cells" $class $n]
}
foreach {name n} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts $text [format "cell  %-22s %7d" $name $n]
}
puts $text [format "total %d hold cells, %.2f um2, %d unclassified" $total $total_area [llength $unclassified]]
close $text
puts [read [set handle [open $report]]][close $handle]
if {[llength $unclassified]} {
  error "[llength $unclassified] hold cells carry no timed hold path, such as [lrange $unclassified 0 4]"
}
