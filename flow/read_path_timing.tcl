# ----------------------------------------------------------------------
# read_path_timing.tcl    Reference read path setup by stage
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage $final_stage $both_corners
set ::clock_tree_built 1
read_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
reread_sdc

# Macro to read register, then read register to output register, at the
# slow corner in the functional mode
set scene  [lindex [lsearch -all -inline [lmap scene [sta::scenes] { $scene name }] slow] 0]
set report $flow_dir/$final_stage.read_path.rpt
set stream [open $report w]
puts $stream "Reference read path, setup at the $scene scene"
close $stream
foreach {label from to} {
  "macro, select, read register"       {u_ref_store.u_sram_*.u_macro/clk} {u_ref_store.read_word*/D}
  "read register, join, output register" {u_ref_store.read_word*/CLK}     {u_ref_store.pss_reference*/D u_ref_store.amb_reference*/D}
} {
  set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max -group_path_count 1 -scenes $scene]
  if {![llength $paths]} { error "read path timing: no path for $label" }
  set path [lindex $paths 0]
  puts [format "read path %s: slack %.1f ps, arrival %.1f ps, to %s" $label \
    [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path arrival]] [get_full_name [$path pin]]]
  report_checks -from [get_pins $from] -to [get_pins $to] -path_delay max -scenes $scene -fields {fanout cap slew} \
    -digits 1 >> $report
}
