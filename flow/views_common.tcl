# ----------------------------------------------------------------------
# views_common.tcl    Folders, corners, banners and checks of the views
# ----------------------------------------------------------------------

set views_dir  [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set views_work $views_dir/work
file mkdir $views_work

# Kit corners of the views; the SRAMs have typical views only
set view_processes {ss SS tt TT ff FF}
set view_pvt       {ss "SS, 0.63 V, 100 C" tt "TT, 0.70 V, 25 C" ff "FF, 0.77 V, 0 C"}

proc view_corner {} {
  global view_processes
  set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
  if {![dict exists $view_processes $corner]} {
    error "VIEWS_CORNER must be one of [dict keys $view_processes], not '$corner'"
  }
  return $corner
}

# ----------------------------------------------------------------------
# Banners
# ----------------------------------------------------------------------

# A ruled banner in the file's own comment style, then a note on where
# the file comes from
proc view_banner {style name description note} {
  set rule [string repeat - 70]
  set lines [list $rule "$name    $description" $rule]
  lappend lines {*}[split $note "\n"]
  switch $style {
    hash    { set text [join [lmap line $lines { string trimright "# $line" }] "\n"] }
    slashes { set text [join [lmap line $lines { string trimright "// $line" }] "\n"] }
    block   {
      set text "/* [lindex $lines 0]\n"
      foreach line [lrange $lines 1 end] { append text [string trimright " * $line"] "\n" }
      append text " */"
    }
    default { error "no comment style $style" }
  }
  return "$text\n\n"
}

# The writer's own first line names the program and its build. It gives
# way to the banner, so that the file reads the same whichever program
# version wrote it.
proc replace_header {path banner} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {[regexp {^(#|//|/\*)[^\n]*generated-by:[^\n]*\n} $text header]} {
    set text [string range $text [string length $header] end]
  }
  set handle [open $path w]
  puts -nonewline $handle "$banner$text"
  close $handle
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# ----------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------

set faults {}
proc fault {text} { lappend ::faults $text }

proc verdict {prefix label} {
  foreach text [lrange $::faults 0 19] { puts "$prefix: $text" }
  if {[llength $::faults]} { error "[llength $::faults] faults in $label" }
}

# Reading must be silent
proc read_quietly {command file} {
  with_output_to_variable text [list $command $file]
  if {[regexp -line {^(Warning|Error).*$} $text line]} { fault "[file tail $file]: $line" }
}

# Port declarations of a netlist, as {direction range name}
proc netlist_ports {netlist} {
  set ports {}
  set handle [open $netlist r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && [string trim $line] ne ""} {
      break
    }
  }
  close $handle
  if {![llength $ports]} { error "no ports in $netlist" }
  return $ports
}

# The direction of each bit
proc port_bits {ports} {
  set bits [dict create]
  foreach port $ports {
    lassign $port direction range name
    if {![regexp {^\[(\d+):(\d+)\]$} $range -> msb lsb]} {
      dict set bits $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set bits "$name\[$bit\]" $direction }
  }
  return $bits
}

# Worst slack of each port check against the list that the stand-alone
# constraints gave in the flat block. Returns the count compared, the
# least and greatest difference (here less there) and the checks that
# were not timed here.
proc compare_ports {list tolerance {skip {}}} {
  set compared 0
  set changes {0.0}
  set untimed {}
  foreach {port side slack} [read_text $list] {
    if {$port in $skip} continue
    set object [get_ports $port]
    set option [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set slacks [lmap end [find_timing_paths $option $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      get_property $end slack
    }]
    if {![llength $slacks]} { lappend untimed "$port $side"; continue }
    set here [tcl::mathfunc::min {*}$slacks]
    lappend changes [expr {$here - $slack}]
    if {abs($here - $slack) > $tolerance} {
      fault [format "%s %s: slack %.2f ps, %.2f ps in the flat block" $port $side $here $slack]
    }
    incr compared
  }
  if {!$compared} { fault "no port check of $list is timed" }
  list $compared [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes] $untimed
}
