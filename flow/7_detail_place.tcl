# ----------------------------------------------------------------------
# 7_detail_place.tcl    Legal placement and placement figures
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 6_spare_cells
read_constraints
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

detailed_placement
check_placement -verbose
require_legal_macros
global_connect
require_supplies
foreach net {VDD VSS} { check_power_grid -net $net }

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

estimate_parasitics -placement

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set dbu       [$block getDefUnits]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells     0
set slvt      0
set cell_area 0.0
set tap_area  0.0
set halo_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set halo_area [expr {$halo_area + ([$master getWidth] / double($dbu) + 2 * $macro_halo) * ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}

set start_util  [expr {100.0 * $cell_area / ($core_area - $halo_area)}]
set signoff_util [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set figures [open $flow_dir/7_detail_place.figures.rpt w]
foreach {label value} [list \
    "placed cells"                     $cells \
    "cell area um2"                    [format %.1f $cell_area] \
    "core um"                          [format "%.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
    "utilization over free core pct"   [format %.2f $start_util] \
    "utilisation_pct (sign-off) pct"   [format %.2f $signoff_util] \
    "SLVT cells pct"                   [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]] \
    "setup WNS ps"                     [format %.1f [sta::worst_slack -max]] \
    "setup TNS ps"                     [format %.1f [sta::total_negative_slack -max]]] {
  puts $figures [format "%-34s %s" $label $value]
}
close $figures
puts [read [set handle [open $flow_dir/7_detail_place.figures.rpt]]][close $handle]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -format end > $flow_dir/7_detail_place.ends.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout slew cap} > $flow_dir/7_detail_place.paths.rpt

# Ten worst setup paths with their logic depth
set worst [open $flow_dir/7_detail_place.worst.rpt w]
puts $worst [format "%-56s %-56s %9s %6s" start end "slack ps" levels]
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin instance] ne "NULL"} { lappend cells [get_full_name [$pin instance]] }
  }
  puts $worst [format "%-56s %-56s %9.1f %6d" [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] \
    [sta::time_sta_ui [$path_end slack]] [expr {max([llength [lsort -unique $cells]] - 2, 0)}]]
}
close $worst
report_tns
report_wns

# The netlist of the placed and stitched design goes to the equivalence
# check; taps have no function.
write_verilog -remove_cells $tap_cell $flow_dir/7_detail_place.v
write_stage 7_detail_place
