# ----------------------------------------------------------------------
# views_gds.tcl    GDS copy with its dates cleared
# ----------------------------------------------------------------------

# The library and every structure carry the date of writing. They are
# set to zero, as a writer without dates leaves them, so that the copy
# depends on the layout alone.
lassign $argv input output

set handle [open $input rb]
set data [read $handle]
close $handle

set size [string length $data]
set zeros [binary format x24]
set position 0
set cleared 0
set pieces {}
set start 0
while {$position < $size} {
  if {[binary scan $data @${position}SuSu length type] != 2 || $length < 4} {
    error "$input: no GDS record at byte $position"
  }
  if {$type == 0x0102 || $type == 0x0502} {
    if {$length != 28} { error "$input: date record of $length bytes at byte $position" }
    lappend pieces [string range $data $start [expr {$position + 3}]] $zeros
    set start [expr {$position + 28}]
    incr cleared
  }
  incr position $length
  if {$type == 0x0400} break
}
if {!$cleared} { error "$input: no dates found" }
lappend pieces [string range $data $start end]

set handle [open $output wb]
puts -nonewline $handle [join $pieces ""]
close $handle
puts "views: $output, $cleared dates cleared"
