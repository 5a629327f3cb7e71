# ----------------------------------------------------------------------
# views_check_sdc.tcl    Stand-alone constraints on the final netlist
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl

set corner  [view_corner]
set process [dict get $view_processes $corner]
set mode    [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
if {$mode ni {func shift}} { error "VIEWS_MODE must be func or shift, not '$mode'" }
set source  [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : $views_dir}]
set sdc     $source/cse_top_${mode}_$corner.sdc
set prefix  "views $corner $mode"

# The two timers calculate delays apart, by up to 9 ps seen on one
# OA332 arc at SS, and 10.6 ps on the grade's pkt_out_tready path through
# an OA332 behind a BUFx2 with a slow slew (run r14)
set tolerance 12.0

read_cell_libraries $process {}
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
read_verilog $source/cse_top.v
link_design cse_top
read_quietly read_sdc $sdc
read_spef $source/cse_top_$corner.spef

# In shift, scan_en holds the clock gates' test pins at 1, and sta then
# passes no clock edge through them. The registers behind them go
# unclocked, with this file as with the sign-off one, and the worst port
# paths differ from the layout tool's by up to 110 ps. Shift is therefore
# only read here; the layout tool's own comparison covers its timing.
verdict $prefix $sdc
if {$mode eq "func"} {
  lassign [compare_ports $views_work/ports_${mode}_$corner.txt $tolerance] compared least greatest untimed
  foreach check $untimed { fault "$check is not timed" }
  verdict $prefix $sdc
  puts [format "%s: %d port checks, sta less the layout tool %+.2f to %+.2f ps" $prefix $compared $least $greatest]
} else {
  puts "$prefix: port timing not judged in sta, whose clock gates pass no edge under scan_en"
}
puts [format "%s: worst slack %.2f ps setup, %.2f ps hold" $prefix \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "$prefix: [file tail $sdc] reads back on the final netlist"
