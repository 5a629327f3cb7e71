# ----------------------------------------------------------------------
# figures.tcl    Timing, leads and hold cells of a finished layout
# ----------------------------------------------------------------------

proc layout_figures {stage} {
  global platform_dir flow_dir hold_floor
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  reread_sdc
  report_corners $stage
  report_slvt $stage
  report_port_registers $stage
  report_sram_leads $stage $flow_dir/$stage.sram_clock.rpt 1
  require_hold $hold_floor
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/$stage.electrical.rpt

  # A slew, load or fanout over its limit stops the flow here, ahead of
  # sign-off's electrical check
  set handle [open $flow_dir/$stage.electrical.rpt]
  set violations [regexp -all {VIOLATED} [read $handle]]
  close $handle
  if {$violations} { error "$violations electrical limits violated, see $flow_dir/$stage.electrical.rpt" }
  report_checks -path_delay max -group_path_count 10 -sort_by_slack > $flow_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack > $flow_dir/$stage.hold.rpt
  report_clock_skew -setup > $flow_dir/$stage.skew.rpt
  report_clock_latency > $flow_dir/$stage.latency.rpt

  # Hold cells in all, and those in a chain ahead of an SRAM input
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_cells }
  }
  set sram_hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]]} break
        incr sram_hold_cells
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  puts "$stage: $hold_cells hold cells, $sram_hold_cells of them ahead of SRAM inputs"

  # Case analysis holds scan_en still in both modes, which hides the slew
  # of its tree from the report above, while sign-off times that slew
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -violators > $flow_dir/$stage.scan_enable_slew.rpt
  set handle [open $flow_dir/$stage.scan_enable_slew.rpt]
  set violations [regexp -all {VIOLATED} [read $handle]]
  close $handle
  if {$violations} { error "$violations slew limits violated with scan_en switching, see $flow_dir/$stage.scan_enable_slew.rpt" }
  puts "$stage: no slew over its limit with scan_en switching"
}
