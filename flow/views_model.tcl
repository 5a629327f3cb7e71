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

# The writer's model goes to the work folder. scripts/adjust_model.py
# writes the hand-off copy from it with the figures measured below.
set raw $views_work/model_$corner.raw.lib
write_timing_model -library_name cse_top_$corner -cell_name cse_top $raw
replace_header $raw [view_banner block cse_top_$corner.lib "Timing model of cse_top at $pvt" \
  "Written by flow/views_model.tcl from the final layout and extraction,\nin functional mode, with port nets and resets set by\nscripts/adjust_model.py. The SRAMs inside have typical views only."]

# Insertion delay of each clock at zero input slew, as the model gives it
set text [read_text $raw]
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

# ----------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------

# The model hangs each input's port net on its pin as one lumped load,
# and its arcs still hold the wire delay of that net. A top times its
# driver into the lumped load, so the early side of a check counts the
# net twice, which reads nearly 5 ps too much hold slack on the longest
# port nets. The early wire delay of each net is written out here, and
# the adjustment takes it off the early side.
proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e9} }

set figures $views_work/model_$corner.figures
set handle [open $figures w]
set longest {0.0 none}
foreach port [get_ports * -filter "direction == input"] {
  set name  [get_full_name $port]
  set start [sta::find_pin $name]
  set wire  {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    foreach edge {rise fall} {
      set from [get_property $start arrival_min_$edge]
      set to   [get_property $load arrival_min_$edge]
      if {[finite $from] && [finite $to]} { lappend wire [expr {$to - $from}] }
    }
  }
  if {![llength $wire]} continue
  set wire [tcl::mathfunc::max {*}$wire]
  puts $handle [format "wire %s %.4f" $name $wire]
  if {$wire > [lindex $longest 0]} { set longest [list $wire $name] }
}
puts [format "views %s: longest early port-net delay %.2f ps at %s" $corner {*}$longest]

# ----------------------------------------------------------------------
# Reset arcs
# ----------------------------------------------------------------------

# The resets are bounded without clock latency, yet the writer times
# them to their clock, folds its insertion delay into their setup arcs
# and leaves out the bound's ends that have no clock (the synchronizers'
# bypass inputs). Each point of their tables is timed here instead, as
# the bound less the pin's arrival and worst slack, for each edge at the
# table's own clock and reset slews.
set bounds {}
foreach line [split [read_text $model_sdc] "\n"] {
  if {[regexp {^\s*set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> bound names]} {
    # The bound may be a variable of the SDC (the core period), which
    # read_sdc left in the global namespace
    set bound [uplevel #0 [list subst $bound]]
    if {![string is double -strict $bound]} { error "$model_sdc bounds $names by '$bound', not a number" }
    foreach name $names { dict set bounds $name $bound }
  }
}
if {![dict size $bounds]} { error "$model_sdc bounds no input without clock latency" }

# Clock and slews of a reset's setup arc in the written model
proc reset_axes {text name} {
  set at  [string first "pin(\"$name\")" $text]
  set end [string first "\n    pin(" $text [expr {$at + 1}]]
  set pin [string range $text $at [expr {$end < 0 ? "end" : $end}]]
  if {$at < 0 || ![regexp {related_pin : "(\w+)";\s*timing_type : setup_rising;\s*rise_constraint\((\w+)\)} $pin -> clock template]} {
    error "the model has no setup arc on $name"
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {variable_1 : (\w+);\s*variable_2 : (\w+);\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);} $text \
        -> first second related constrained] || $first ne "related_pin_transition" || $second ne "constrained_pin_transition"} {
    error "template $template of $name is not clock slew by reset slew"
  }
  list $clock [split $related ,] [split $constrained ,]
}

dict for {name bound} $bounds {
  lassign [reset_axes $text $name] clock related constrained
  set start [sta::find_pin $name]
  set most {}
  foreach clock_slew $related {
    set_input_transition $clock_slew [get_ports $clock]
    foreach slew $constrained {
      set_input_transition $slew [get_ports $name]
      foreach edge {rise fall} {
        set slacks [lmap end [find_timing_paths -${edge}_from [get_ports $name] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
          get_property $end slack
        }]
        if {![llength $slacks]} continue
        set value [expr {$bound - [get_property $start arrival_max_$edge] - [tcl::mathfunc::min {*}$slacks]}]
        puts $handle [format "reset %s %s %s %s %s %.4f" $name $clock $edge $clock_slew $slew $value]
        dict set most $edge [expr {[dict exists $most $edge] ? max([dict get $most $edge], $value) : $value}]
      }
    }
  }
  if {![dict exists $most rise]} { error "no path from a rising $name" }
  set_input_transition 0 [get_ports [list $clock $name]]
  puts [format "views %s: %s bounded by %s ps without %s latency, %s" $corner $name $bound $clock \
    [join [lmap {edge value} $most { format "%s arc up to %.1f ps" $edge $value }] ", "]]
}
close $handle
