# ----------------------------------------------------------------------
# views_sdc.tcl    Stand-alone constraints of one mode and corner
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl

set corner  [view_corner]
set process [dict get $view_processes $corner]
set mode    [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
if {$mode ni {func shift}} { error "VIEWS_MODE must be func or shift, not '$mode'" }
set template [set ${mode}_sdc]

# The mode alone in the session, as sign-off times it
read_stage final [list $corner $process]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc -mode $mode $template

# ----------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------

# Each port group's delays count from the clock arrival at the register
# that the SDC picks near the mean. Its early and late arrivals are read
# while this mode is the only one loaded.
set lines [split [read_text $template] "\n"]
set references [dict create]
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} continue
  if {[dict exists $references $name]} { error "$template sets $name twice" }
  set words [set ::$name]
  if {![dict exists $words -reference_pin]} { error "$template gives $clock no reference register" }
  set pin [dict get $words -reference_pin]
  dict set references $name [dict create clock $clock pin [get_full_name $pin] \
    early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
}
if {![dict size $references]} { error "$template picks no reference register" }

# ----------------------------------------------------------------------
# Stand-alone file
# ----------------------------------------------------------------------

# An input arrives after the register's late clock for setup and its
# early clock for hold; an output is captured the other way round
proc plain_delay {command side budget reference} {
  set early [dict get $reference early]
  set late  [dict get $reference late]
  if {$command eq "set_input_delay"} {
    set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
  } else {
    set delay [expr {$budget - ($side eq "max" ? $early : $late)}]
  }
  format %.3f $delay
}

if {![regexp {^# -+\n# \S+\s+([^\n]+)\n# -+\n} [read_text $template] banner description]} {
  error "$template has no banner"
}
# The helper's lines give way to a note of each reference register,
# which takes the place of the blank line after them
set body {}
set skip_blank 0
set computed [dict create]
set dropped 0
foreach line [lrange $lines 3 end] {
  if {$skip_blank && [string trim $line] eq ""} { set skip_blank 0; continue }
  set skip_blank 0

  # A value that the template computes, such as the core period from
  # CORE_PERIOD_PS, goes in as the number this session read. Its line is
  # dropped, and with it a comment that stands alone above it.
  if {$dropped} {
    set dropped 0
    if {[string trim $line] eq ""} {
      while {[llength $body] && [string match "#*" [lindex $body end]] && ![string match "# --*" [lindex $body end]]} {
        set body [lrange $body 0 end-1]
      }
      continue
    }
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[expr\s} $line -> name]} {
    dict set computed $name [set ::$name]
    set dropped 1
    continue
  }
  dict for {name value} $computed { regsub -all "\\\$$name\\M" $line $value line }

  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} { set skip_blank 1; continue }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> name]} {
    set reference [dict get $references $name]
    set previous [lindex $body end]
    if {$previous ne "" && ![string match "#*" $previous]} { lappend body "" }
    lappend body [format "# %s counted from %s, %.3f ps early and %.3f ps late" [dict get $reference clock] \
      [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
    set skip_blank 1
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(\s.*)$} $line \
        -> command space name side budget rest]} {
    if {![string is double -strict $budget]} { error "$template: no plain budget in '$line'" }
    set reference [dict get $references $name]
    set line "$command$space-clock [dict get $reference clock] -$side [plain_delay $command $side $budget $reference] [string trim $rest]"
  }
  lappend body $line
}
while {[llength $body] && [lindex $body 0] eq ""} { set body [lrange $body 1 end] }
set text [join $body "\n"]

# Behind the tree, clocks are always propagated
set count [regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*\n\s*(set_propagated_clock \[all_clocks\])\s*\n\}} \
  $text {\1} text]
if {$count != 1} { error "$template: the propagated clocks were not found once" }
foreach word {at_mean_arrival /signoff/ "{*}$" clock_tree_built reference_pin ::env} {
  if {[string first $word $text] >= 0} { error "$template: '$word' is left in the stand-alone file" }
}

set name cse_top_${mode}_$corner.sdc
set out  $views_dir/$name
write_text $out "[view_banner hash $name "$description at $process" \
  "Written by flow/views_sdc.tcl from [file tail $template] and the final layout.\nPort delays are plain numbers that include the clock arrival at a\nreference register at the $process corner, so the file holds at $process only."]$text"

# ----------------------------------------------------------------------
# Same timing as the SDC it comes from
# ----------------------------------------------------------------------

# The new scene gets its parasitics from a second extraction
set alone ${mode}_alone
read_sdc -mode $alone $out
set files [lmap lib [get_libs *] { get_property $lib filename }]
define_scene $alone -mode $alone -liberty $files
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set original [lindex [get_scenes -modes $mode] 0]

proc port_slack {port direction side scene} {
  set options [list [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap end [find_timing_paths {*}$options] { get_property $end slack }]
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}
}

# Inputs must time alike. Outputs lose the reconvergence credit that
# the reference register shared with the launching one, which is at
# most the spread of its early and late arrival.
set spread [tcl::mathfunc::max {*}[lmap {key reference} $references {
  expr {[dict get $reference late] - [dict get $reference early]}
}]]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set compared 0
set lost {}
set worst [dict create max {} min {}]
set recorded {}
foreach direction {input output} {
  foreach port [get_ports * -filter "direction == $direction"] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} continue
    foreach side {max min} {
      set before [port_slack $port $direction $side $original]
      set after  [port_slack $port $direction $side $alone]
      if {$before eq "" && $after eq ""} continue
      incr compared
      if {$before eq "" || $after eq ""} {
        fault "$port_name $side: timed in only one of the two files"
        continue
      }
      dict lappend worst $side $after
      lappend recorded [format "%s %s %.3f" $port_name $side $after]
      set change [expr {$before - $after}]
      if {$direction eq "input" && abs($change) > 0.01} {
        fault [format "%s %s: slack %.3f against %.3f ps" $port_name $side $after $before]
      } elseif {$direction eq "output"} {
        if {$change < -0.01 || $change > $spread + 0.01} {
          fault [format "%s %s: slack %.3f against %.3f ps" $port_name $side $after $before]
        }
        lappend lost $change
      }
    }
  }
}
set handle [open $views_work/ports_${mode}_$corner.txt w]
foreach line $recorded { puts $handle $line }
close $handle

if {!$compared} { fault "no port of $mode is timed" }
verdict "views $corner $mode" "$name against [file tail $template]"
puts [format "views %s %s: %d port checks alike, outputs up to %.2f ps tighter without the reconvergence credit" \
  $corner $mode $compared [tcl::mathfunc::max 0 {*}$lost]]
puts [format "views %s %s: worst port slack %.2f ps setup, %.2f ps hold" $corner $mode \
  [tcl::mathfunc::min {*}[dict get $worst max]] [tcl::mathfunc::min {*}[dict get $worst min]]]
