# ----------------------------------------------------------------------
# views_check_lef.tcl    Abstract LEF against the final layout
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/views_common.tcl

set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views_dir/cse_top.lef"}]

read_stage final
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# The abstract is read as a library of its own beside the layout
set libraries_before [llength [[ord::get_db] getLibs]]
read_lef $lef
set libraries [[ord::get_db] getLibs]
if {[llength $libraries] != $libraries_before + 1} { error "$lef was not read as a library" }
set master [[lindex $libraries end] findMaster cse_top]
if {$master eq "NULL"} { error "$lef has no macro cse_top" }

proc microns {value} { format %.3f [expr {double($value) / $::units}] }
proc box_text {box} { join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }] " " }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} { fault "class [$master getType], BLOCK expected" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [microns [$master getWidth]] x [microns [$master getHeight]] um, the die is [microns [$die dx]] x [microns [$die dy]] um"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Each port of the layout is a pin of the same use and direction, with
# the same shapes on the same layers
proc shapes_of_bterm {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend shapes "[[$box getTechLayer] getName] [box_text $box]" }
  }
  lsort -unique $shapes
}

proc shapes_of_mterm {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend shapes "[[$box getTechLayer] getName] [box_text $box]" }
  }
  lsort -unique $shapes
}

set west  [microns [$die xMin]]
set south [microns [$die yMin]]
set east  [microns [$die xMax]]
set north [microns [$die yMax]]
set sides [dict create]
set pins 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { fault "no pin $name"; continue }
  incr pins
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fault "$name is [$mterm getSigType] [$mterm getIoType], the layout has [$bterm getSigType] [$bterm getIoType]"
  }
  set expected [shapes_of_bterm $bterm]
  set found    [shapes_of_mterm $mterm]
  if {$found ne $expected} { fault "$name has [join $found {, }], the layout [join $expected {, }]" }

  # Signal pins sit on the die edge, supply pins on the top supply layer
  foreach shape $found {
    lassign $shape layer x0 y0 x1 y1
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne $supply_top} { fault "supply pin $name has a shape on $layer" }
      dict incr sides "$supply_top supply"
      continue
    }
    set side [expr {$x0 == $west ? "west" : $x1 == $east ? "east" : $y0 == $south ? "south" : $y1 == $north ? "north" : ""}]
    if {$side eq ""} { fault "$name lies inside the block at $x0 $y0"; continue }
    dict incr sides "$layer $side"
  }
}
if {[llength [$master getMTerms]] != $pins} {
  fault "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] ports in the layout"
}

# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------

# Every routing layer under the supply pins is closed over the whole die,
# and no other layer has an obstruction
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
set wanted {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} { lappend wanted [$layer getName] }
}
set closed [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $wanted} { fault "obstruction on $layer"; continue }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    dict set closed $layer 1
  }
}
foreach layer $wanted {
  if {![dict exists $closed $layer]} { fault "$layer is not closed over the whole block" }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

dict for {place count} $sides { puts "views lef: $count pin shapes $place" }
verdict "views lef" $lef
puts "views lef: $pins pins as in the layout, [join $wanted {, }] closed, $lef reads back"
