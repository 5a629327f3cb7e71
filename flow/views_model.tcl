# ----------------------------------------------------------------------
# views_model.tcl    Timing model and parasitics of one corner
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl

set corner  [view_corner]
set process [dict get $view_processes $corner]
set pvt     [dict get $view_pvt $corner]

# One corner a session. With several loaded, a fast model takes the slow
# clock-to-output.
read_stage final [list $corner $process]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so this is the final
# extraction at every corner
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set spef $views_dir/cse_top_$corner.spef
write_spef $spef
replace_header $spef [view_banner slashes cse_top_$corner.spef "Parasitics of cse_top for the $process corner" \
  "Written by flow/views_model.tcl from the final layout."]

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# Functional constraints without the driving cells, which would count
# the clock port's driver into every arc (about 25 ps)
set lines [split [read_text $func_sdc] "\n"]
set kept  [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "views $corner: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out of the model's constraints"
set model_sdc $views_work/model_$corner.sdc
write_text $model_sdc [join $kept "\n"]

set ::clock_tree_built 1
read_sdc $model_sdc
report_corners views

set lib $views_dir/cse_top_$corner.lib
write_timing_model -library_name cse_top_$corner -cell_name cse_top $lib
replace_header $lib [view_banner block cse_top_$corner.lib "Timing model of cse_top at $pvt" \
  "Written by flow/views_model.tcl from the final layout and extraction,\nin functional mode. The SRAMs inside have typical views only."]

# Insertion delay of each clock at zero input slew, as the model gives it
set text [read_text $lib]
foreach clock {clk_core clk_fab} {
  set at [string first "pin(\"$clock\")" $text]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set from [string first "timing_type : $type;" $text $at]
    if {$at < 0 || $from < 0 || ![regexp -start $from {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text -> value]} {
      error "the model of $corner has no $type on $clock"
    }
    lappend delays $value
  }
  puts [format "views %s: %s insertion delay %.1f to %.1f ps" $corner $clock {*}$delays]
}
