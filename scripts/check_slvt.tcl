# ----------------------------------------------------------------------
# check_slvt.tcl    SLVT share, cell count, utilization and clock tree
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeram_256x64 fakeram7_64x256 fakeram7_256x256}
set slvt_limit   28.0
set cells_wanted 50000
set start_wanted 54.0
set macro_halo   2.0

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_names { read_lef $lef_dir/$macro.lef }

# ----------------------------------------------------------------------
# Cell figures of one DEF
# ----------------------------------------------------------------------

proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]}
}

proc cell_figures {block} {
  set figures [dict create cells 0 placed 0 slvt 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 halo_area 0.0]
  set units [[$block getDataBase] getDbuPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      set width  [expr {double([$master getWidth]) / $units + 2 * $::macro_halo}]
      set height [expr {double([$master getHeight]) / $units + 2 * $::macro_halo}]
      dict set figures halo_area [expr {[dict get $figures halo_area] + $width * $height}]
      continue
    }
    if {[physical_only $master]} {
      if {[string match TAPCELL* [$master getName]]} {
        dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
      }
      continue
    }
    dict incr figures cells
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} { dict incr figures placed }
    if {[string match *_SL [$master getName]]} { dict incr figures slvt }
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
  }
  set core [$block getCoreArea]
  dict set figures core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  return $figures
}

# ----------------------------------------------------------------------
# Starting utilization at the floorplan
# ----------------------------------------------------------------------

# The floorplan's DEF is read in a session of its own
if {[info exists ::env(START_DEF)]} {
  read_def $::env(START_DEF)
  set start [cell_figures [ord::get_db_block]]
  set free  [expr {[dict get $start core_area] - [dict get $start halo_area]}]
  puts [format "start utilization  %6.2f %%  (%.1f um2 of cells over %.1f um2 of core less macros and halos, %.0f %% planned, %s)" \
    [expr {100.0 * [dict get $start cell_area] / $free}] [dict get $start cell_area] $free $start_wanted [file tail $::env(START_DEF)]]
  exit 0
}

# ----------------------------------------------------------------------
# Latest database
# ----------------------------------------------------------------------

set failed 0
read_def $::env(CHECK_DEF)
set block  [ord::get_db_block]
set latest [cell_figures $block]
set cells  [dict get $latest cells]
set slvt   [dict get $latest slvt]
set share  [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set signoff_pct [expr {100.0 * ([dict get $latest cell_area] + [dict get $latest tap_area] + [dict get $latest macro_area]) \
  / [dict get $latest core_area]}]

puts "database           [file tail $::env(CHECK_DEF)]"
puts [format "placed cells       %6d  of %d standard cells, taps and fill left out (about %d planned, %+.1f %%)" \
  [dict get $latest placed] $cells $cells_wanted [expr {100.0 * ([dict get $latest placed] - $cells_wanted) / $cells_wanted}]]
puts [format "utilisation_pct    %6.2f %%  (cells, taps and macros over the core, as sign-off counts it)" $signoff_pct]
if {$share <= $slvt_limit} {
  puts [format "SLVT share         %6.2f %%  (%d of %d cells, at most %.0f %%)  PASS" $share $slvt $cells $slvt_limit]
} else {
  puts [format "SLVT share         %6.2f %%  (%d of %d cells, at most %.0f %%)  FAIL" $share $slvt $cells $slvt_limit]
  incr failed
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# A clock has a tree when its port net feeds buffers or inverters only
set trees {}
foreach clock_port {clk_core clk_fab} {
  set bterm [$block findBTerm $clock_port]
  set net   [$bterm getNet]
  set sinks 0
  set drivers 0
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      incr drivers
    } else {
      incr sinks
    }
  }
  if {$drivers > 0 && $sinks == 0} {
    lappend trees $clock_port
  } else {
    puts [format "clock %-9s  no tree yet: the port net reaches %d clock pins directly  FAIL" $clock_port $sinks]
    incr failed
  }
}

if {[llength $trees]} {
  suppress_message STA 1212
  foreach vt {LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
  read_sdc $::env(CHECK_SDC)
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extraction of the routed DEF"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set_propagated_clock [all_clocks]
  # Both reports cover every clock: their -clocks option fails in this release
  puts "clock trees on [join $trees {, }], SS corner, propagated, parasitics from $parasitics, times in ps"
  report_clock_skew -digits 1
  report_clock_latency -digits 1
}

puts ""
if {$failed} {
  puts "SLVT FAIL $failed of the items above"
  exit 1
}
puts [format "SLVT PASS %.2f %% SLVT, clock trees on %s" $share [join $trees ", "]]
exit 0
