# ----------------------------------------------------------------------
# channel_margin.tcl    Gcell edge capacity, usage and free tracks
# ----------------------------------------------------------------------

source flow/common.tcl

set stage      [expr {[info exists ::env(MARGIN_STAGE)] ? $::env(MARGIN_STAGE) : "10_global_route"}]
set report     $::env(MARGIN_REPORT)
set log_file   [expr {[info exists ::env(MARGIN_LOG)] ? $::env(MARGIN_LOG) : "$flow_dir/$stage.log"}]
set area_um    $::env(MARGIN_AREA)
set die_count  20
set area_count 10
set net_edges  10

# The log's totals come from the first full route, ahead of the repair,
# so usage drifts by up to 0.5% on a layer. The model counts some short
# M2 cell pins and obstructions near an edge that the router leaves out,
# which puts M2 capacity 2.4% low. The derating is floored on each edge,
# so a wrong one shows only where it changes the floor: M5 at 0.20 in
# place of 0.10 takes 10% off, and 0.15 takes 0.8%.
set tolerance  3.0

set area_valid [expr {[llength $area_um] == 4}]
foreach value $area_um {
  if {![string is double -strict $value]} { set area_valid 0 }
}
if {!$area_valid} {
  error "MARGIN_AREA must be four numbers in um (x1 y1 x2 y2), got '$area_um'"
}

read_stage $stage
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ----------------------------------------------------------------------
# Gcell grid and routing layers
# ----------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$stage holds no gcell grid" }
set x_lines [concat [$grid getGridX] [$die xMax]]
set y_lines [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $x_lines] - 1}]
set rows    [expr {[llength $y_lines] - 1}]

# Gcell centres, doubled to stay in integers
proc centres {lines} {
  set doubled {}
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    lappend doubled [expr {[lindex $lines $i] + [lindex $lines $i+1]}]
  }
  return $doubled
}
set x_centres [centres $x_lines]
set y_centres [centres $y_lines]

set adjustments $route_adjustments
set bottom [[$tech findLayer $signal_bottom] getRoutingLevel]
set top    [[$tech findLayer $signal_top] getRoutingLevel]
set layers {}
for {set level $bottom} {$level <= $top} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name  [$layer getName]
  lappend layers $name
  set layer_of($name)   $layer
  set vertical($name)   [expr {[$layer getDirection] eq "VERTICAL"}]
  set half_width($name) [expr {[$layer getWidth] / 2}]
  set min_space($name)  [$layer getSpacing]
  set derating($name)   [expr {[dict exists $adjustments $name] ? [dict get $adjustments $name] : 0.0}]
  set track_grid [$block findTrackGrid $layer]
  if {$vertical($name)} { set tracks [$track_grid getGridX] } else { set tracks [$track_grid getGridY] }
  set tracks_of($name)  [lsort -integer -unique $tracks]
}

# An edge joins gcell (c, r) to its east neighbour on a horizontal layer
# and to its north neighbour on a vertical one. Its figures are kept at
# index c * rows + r.
proc edge_index {column row} { expr {$column * $::rows + $row} }

proc inner_edge {name column row} {
  expr {$::vertical($name) ? $row < $::rows - 1 : $column < $::columns - 1}
}

proc zeros {count} { lrepeat $count 0 }

# ----------------------------------------------------------------------
# Track counts
# ----------------------------------------------------------------------

# Band of a coordinate across the tracks: the gcell row of a horizontal
# track, the gcell column of a vertical one
proc band_of {name coordinate} {
  set lines [expr {$::vertical($name) ? $::x_lines : $::y_lines}]
  set band  [lsearch -sorted -integer -bisect $lines $coordinate]
  expr {min(max($band, 0), [llength $lines] - 2)}
}

foreach name $layers {
  set bands [expr {$vertical($name) ? $columns : $rows}]
  set count [zeros $bands]
  foreach track $tracks_of($name) {
    set band [band_of $name $track]
    lset count $band [expr {[lindex $count $band] + 1}]
  }
  set track_count($name) $count
}

# ----------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------

# Shapes on the routing layers: supply wires and vias, cell and macro
# obstructions, cell and macro pins, block pins
foreach name $layers { set shapes($name) {} }

proc add_shape {layer x1 y1 x2 y2} {
  if {$layer eq "NULL"} return
  set name [$layer getName]
  if {![info exists ::shapes($name)]} return
  lappend ::shapes($name) [list $x1 $y1 $x2 $y2]
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      foreach part [$box getViaBoxes] {
        add_shape [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
      }
    }
  }
}

foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set obstructions {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [info exists shapes([$layer getName])]} { lappend obstructions $box }
    }
    set master_obstructions([$master getName]) $obstructions
    set pins_above 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [info exists shapes([$layer getName])]} { set pins_above 1 }
        }
      }
    }
    set master_pins_above([$master getName]) $pins_above
  }
}

set rect [odb::Rect]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set transform [$inst getTransform]
  foreach box $master_obstructions($master) {
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    add_shape [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
  if {!$master_pins_above($master)} continue
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# A track is lost to an edge where a shape comes near the wire that
# crosses the edge, which runs from one gcell centre to the next. Along
# the track the shape is grown by the layer's spacing. Across it, a wide
# shape keeps its wide-metal spacing, while a narrow one takes only the
# tracks it touches, as the tracks already hold minimum spacing to each
# other. The rule gives the router's figures exactly on M5 to M7.
proc blocked_edges {name} {
  set tracks   $::tracks_of($name)
  set vertical $::vertical($name)
  set half     $::half_width($name)
  set space    $::min_space($name)
  set centres  [expr {$vertical ? $::y_centres : $::x_centres}]
  set edges    [expr {[llength $centres] - 1}]
  set layer    $::layer_of($name)
  array set spans {}
  foreach shape $::shapes($name) {
    lassign $shape x1 y1 x2 y2
    if {$vertical} { lassign [list $x1 $x2 $y1 $y2] low high start end } \
    else           { lassign [list $y1 $y2 $x1 $x2] low high start end }
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set wide  [$layer getSpacing $width [expr {$end - $start}]]
    set reach [expr {($wide > $space ? $wide : 1) + $half}]
    set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$low - $reach}]] + 1}]
    set last  [lsearch -sorted -integer -bisect $tracks [expr {$high + $reach - 1}]]
    if {$last < $first} continue
    set from [expr {2 * ($start - $space)}]
    set to   [expr {2 * ($end + $space)}]
    set first_edge [expr {max([lsearch -sorted -integer -bisect $centres $from], 0)}]
    set last_edge  [expr {min([lsearch -sorted -integer -bisect $centres [expr {$to - 1}]], $edges - 1)}]
    if {$last_edge < $first_edge} continue
    for {set track $first} {$track <= $last} {incr track} {
      lappend spans($track) $first_edge $last_edge
    }
  }

  # Edge counts by band, from merged spans of each track
  set bands [expr {$vertical ? $::columns : $::rows}]
  set steps [zeros [expr {$bands * ($edges + 1)}]]
  foreach track [array names spans] {
    set band [band_of $name [lindex $tracks $track]]
    set base [expr {$band * ($edges + 1)}]
    set open -1
    foreach {from to} [lsort -integer -stride 2 -index 0 $spans($track)] {
      if {$open >= 0 && $from <= $close + 1} {
        set close [expr {max($close, $to)}]
        continue
      }
      if {$open >= 0} {
        lset steps [expr {$base + $open}] [expr {[lindex $steps [expr {$base + $open}]] + 1}]
        lset steps [expr {$base + $close + 1}] [expr {[lindex $steps [expr {$base + $close + 1}]] - 1}]
      }
      set open $from
      set close $to
    }
    lset steps [expr {$base + $open}] [expr {[lindex $steps [expr {$base + $open}]] + 1}]
    lset steps [expr {$base + $close + 1}] [expr {[lindex $steps [expr {$base + $close + 1}]] - 1}]
  }

  set blocked [zeros [expr {$::columns * $::rows}]]
  for {set band 0} {$band < $bands} {incr band} {
    set running 0
    for {set edge 0} {$edge < $edges} {incr edge} {
      incr running [lindex $steps [expr {$band * ($edges + 1) + $edge}]]
      if {$running == 0} continue
      set index [expr {$vertical ? [edge_index $band $edge] : [edge_index $edge $band]}]
      lset blocked $index $running
    }
  }
  return $blocked
}

# ----------------------------------------------------------------------
# Derated capacity
# ----------------------------------------------------------------------

# The derating is taken from the free tracks, and an edge with a free
# track keeps at least one, as the router does.
foreach name $layers {
  set blocked  [blocked_edges $name]
  set capacity [zeros [expr {$columns * $rows}]]
  set keep     [expr {1.0 - $derating($name)}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {![inner_edge $name $column $row]} continue
      set index [edge_index $column $row]
      set raw   [lindex $track_count($name) [expr {$vertical($name) ? $column : $row}]]
      set free  [expr {max($raw - [lindex $blocked $index], 0)}]
      if {$free > 0} { lset capacity $index [expr {max(int(floor($free * $keep + 1e-9)), 1)}] }
    }
  }
  set capacity_of($name) $capacity
  set shape_count($name) [llength $shapes($name)]
  unset shapes($name)
}

# ----------------------------------------------------------------------
# Usage from the guides
# ----------------------------------------------------------------------

lassign [lmap value $area_um { expr {round($value * $dbu)} }] area_x1 area_y1 area_x2 area_y2
proc in_area {column row} {
  expr {[lindex $::x_lines $column] < $::area_x2 && [lindex $::x_lines [expr {$column + 1}]] > $::area_x1
        && [lindex $::y_lines $row] < $::area_y2 && [lindex $::y_lines [expr {$row + 1}]] > $::area_y1}
}

# A wider rule costs the track under the wire and, on each side, every
# track whose centre lies closer than the rule's centre distance
proc track_share {rule name} {
  if {$rule eq "NULL"} { return 1 }
  set layer_rule [$rule getLayerRule $::layer_of($name)]
  if {$layer_rule eq "NULL"} { return 1 }
  set pitch [$::layer_of($name) getPitch]
  set reach [expr {[$layer_rule getWidth] / 2.0 + [$layer_rule getSpacing] + $::half_width($name)}]
  expr {1 + 2 * (int(ceil($reach / $pitch - 1e-9)) - 1)}
}

foreach name $layers { set usage_of($name) [zeros [expr {$columns * $rows}]] }
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set rule [$net getNonDefaultRule]
  set crossed [dict create]
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists capacity_of($name)]} continue
    incr guides
    set box [$guide getBox]
    set column1 [lsearch -sorted -integer -bisect $x_lines [$box xMin]]
    set column2 [lsearch -sorted -integer -bisect $x_lines [expr {[$box xMax] - 1}]]
    set row1    [lsearch -sorted -integer -bisect $y_lines [$box yMin]]
    set row2    [lsearch -sorted -integer -bisect $y_lines [expr {[$box yMax] - 1}]]
    if {$vertical($name)} { incr row2 -1 } else { incr column2 -1 }
    for {set column $column1} {$column <= $column2} {incr column} {
      for {set row $row1} {$row <= $row2} {incr row} {
        dict set crossed "$name $column $row" 1
      }
    }
  }
  foreach key [dict keys $crossed] {
    lassign $key name column row
    set index [edge_index $column $row]
    lset usage_of($name) $index [expr {[lindex $usage_of($name) $index] + [track_share $rule $name]}]
    if {[in_area $column $row]} { lappend crossing([expr {$vertical($name) ? "V" : "H"}],$index) [list [$net getName] $name] }
  }
}
if {$guides == 0} { error "$stage holds no global-route guides" }

# ----------------------------------------------------------------------
# Router's figures
# ----------------------------------------------------------------------

# The last congestion table of the stage's log
if {![file readable $log_file]} { error "cannot read $log_file" }
set handle [open $log_file]
set lines [split [read $handle] \n]
close $handle
set start [lsearch -all -glob $lines "*Final congestion report*"]
if {$start eq ""} { error "$log_file has no final congestion report" }
array set router {}
foreach line [lrange $lines [lindex $start end]+1 end] {
  if {[string match Total* $line]} break
  if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+[\d.]+%} $line -> name resource demand]} {
    set router($name) [list $resource $demand]
  }
}
foreach name $layers {
  if {![info exists router($name)]} { error "the congestion report of $log_file has no row for $name" }
}

# The gcell data that the router keeps in the database: its track count,
# which exceeds the track grid in some gcells in front of macro pin
# edges, and its capacity less usage on the edge from each gcell
foreach name $layers {
  set free [zeros [expr {$columns * $rows}]]
  set added 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set tracks [expr {int([$grid getCapacity $layer_of($name) $column $row])}]
      set used   [expr {int([$grid getUsage $layer_of($name) $column $row])}]
      lset free [edge_index $column $row] [expr {$tracks - $used}]
      if {$tracks > [lindex $track_count($name) [expr {$vertical($name) ? $column : $row}]]} { incr added }
    }
  }
  set router_free($name) $free
  set added_tracks($name) $added
}

# ----------------------------------------------------------------------
# Check against the router
# ----------------------------------------------------------------------

set out [open $report w]
proc say {text} {
  puts $::out $text
  puts $text
}

say "Gcell edge margins of $stage, written by scripts/channel_margin.tcl"
say [format "gcells %d x %d of %.2f um, area %s um, tolerance %.1f%%" $columns $rows \
  [expr {double([lindex $x_lines 1] - [lindex $x_lines 0]) / $dbu}] $area_um $tolerance]
say ""
say "Per-layer totals against the router's final congestion report"
say [format "%-5s %-4s %5s %8s %9s %9s %7s %8s %8s %7s %8s %6s" layer dir adj shapes capacity resource diff \
  usage demand diff "same" added]
set failures {}
foreach name $layers {
  set capacity 0
  set usage 0
  set same 0
  set edges 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {![inner_edge $name $column $row]} continue
      set index [edge_index $column $row]
      set edge_capacity [lindex $capacity_of($name) $index]
      set edge_usage    [lindex $usage_of($name) $index]
      incr capacity $edge_capacity
      incr usage $edge_usage
      incr edges
      if {$edge_capacity - $edge_usage == [lindex $router_free($name) $index]} { incr same }
    }
  }
  lassign $router($name) resource demand
  set capacity_diff [expr {$resource ? 100.0 * ($capacity - $resource) / $resource : 100.0}]
  set usage_diff    [expr {$demand ? 100.0 * ($usage - $demand) / $demand : ($usage ? 100.0 : 0.0)}]
  say [format "%-5s %-4s %5.2f %8d %9d %9d %+6.2f%% %8d %8d %+6.2f%% %7.2f%% %6d" $name \
    [expr {$vertical($name) ? "V" : "H"}] $derating($name) $shape_count($name) $capacity $resource \
    $capacity_diff $usage $demand $usage_diff [expr {100.0 * $same / $edges}] $added_tracks($name)]
  if {abs($capacity_diff) > $tolerance} { lappend failures "$name capacity [format %+.2f $capacity_diff]%" }
  if {abs($usage_diff) > $tolerance}    { lappend failures "$name usage [format %+.2f $usage_diff]%" }
}
say "same   edges whose free tracks equal the router's stored figure"
say "added  gcells where the router counts more tracks than the track grid"

# ----------------------------------------------------------------------
# Worst edges
# ----------------------------------------------------------------------

proc edge_place {column row} {
  format "(%.2f,%.2f)-(%.2f,%.2f)" \
    [expr {double([lindex $::x_lines $column]) / $::dbu}] [expr {double([lindex $::y_lines $row]) / $::dbu}] \
    [expr {double([lindex $::x_lines [expr {$column + 1}]]) / $::dbu}] [expr {double([lindex $::y_lines [expr {$row + 1}]]) / $::dbu}]
}

# Edges of some layers of one direction, summed over the layers, worst
# first: fewest free tracks, then the most used
proc worst_edges {names count {area 0}} {
  set list {}
  set first_layer [lindex $names 0]
  for {set column 0} {$column < $::columns} {incr column} {
    for {set row 0} {$row < $::rows} {incr row} {
      if {![inner_edge $first_layer $column $row]} continue
      if {$area && ![in_area $column $row]} continue
      set index [edge_index $column $row]
      set capacity 0
      set usage 0
      set router 0
      foreach name $names {
        incr capacity [lindex $::capacity_of($name) $index]
        incr usage [lindex $::usage_of($name) $index]
        incr router [lindex $::router_free($name) $index]
      }
      if {$capacity == 0 && $usage == 0} continue
      lappend list [list [expr {$capacity - $usage}] [expr {-$usage}] $column $row $usage $capacity $router]
    }
  }
  lrange [lsort -integer -index 0 [lsort -integer -index 1 $list]] 0 $count-1
}

proc print_edges {title edges} {
  say ""
  say $title
  say [format "  %-30s %5s %9s %6s %6s" "gcell (um)" used capacity free router]
  foreach edge $edges {
    lassign $edge free - column row usage capacity router
    say [format "  %-30s %5d %9d %6d %6d" [edge_place $column $row] $usage $capacity $free $router]
  }
}

set horizontal_layers {}
set vertical_layers {}
foreach name $layers {
  if {$vertical($name)} { lappend vertical_layers $name } else { lappend horizontal_layers $name }
}
set direction_names   [list H "horizontal ([join $horizontal_layers +], to the east neighbour)" \
                            V "vertical ([join $vertical_layers +], to the north neighbour)"]
set direction_layers  [list H $horizontal_layers V $vertical_layers]

say ""
say "router  free tracks of the same edge in the router's stored gcell data"
set area_worst {}
foreach {scope flag count} [list "area $area_um um" 1 $area_count die 0 $die_count] {
  foreach {direction title} $direction_names {
    set edges [worst_edges [dict get $direction_layers $direction] $count $flag]
    print_edges "Worst $title edges, $scope" $edges
    if {$flag} { foreach edge $edges { lappend area_worst [concat $direction $edge] } }
  }
  foreach name $layers {
    print_edges "Worst $name edges, $scope" [worst_edges [list $name] $count $flag]
  }
}

# ----------------------------------------------------------------------
# Margin of the area by the router's own figures
# ----------------------------------------------------------------------

# The router's free tracks of each edge in the area, summed over the
# layers of a direction, as its overflow report counts them
set margin_line {}
say ""
say "Fewest free tracks in the area by the router's figures"
foreach {direction title} $direction_names {
  set least {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {![in_area $column $row] || ![inner_edge [lindex [dict get $direction_layers $direction] 0] $column $row]} continue
      set index [edge_index $column $row]
      set free 0
      set usage 0
      set capacity 0
      foreach name [dict get $direction_layers $direction] {
        incr free [lindex $router_free($name) $index]
        incr usage [lindex $usage_of($name) $index]
        incr capacity [lindex $capacity_of($name) $index]
      }
      if {$capacity == 0 && $usage == 0} continue
      if {$least eq "" || $free < [lindex $least 0]} { set least [list $free $column $row $usage $capacity] }
    }
  }
  lassign $least free column row usage capacity
  say [format "  %s  %-30s free %d (model: used %d of %d)" $direction [edge_place $column $row] $free $usage $capacity]
  lappend margin_line "$direction $free"
}

# ----------------------------------------------------------------------
# Nets at the worst edges of the area
# ----------------------------------------------------------------------

proc unit_of {name} {
  set first [lindex [split $name .] 0]
  expr {[string match u_* $first] ? $first : "top"}
}

proc net_line {net_name layer} {
  set net [$::block findNet $net_name]
  set driver "-"
  set master "-"
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set master [[$inst getMaster] getName]
    } else {
      lappend loads [unit_of [$inst getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set master port
    } else {
      lappend loads port
    }
  }
  set units {}
  foreach unit [lsort -unique $loads] {
    lappend units "$unit [llength [lsearch -all -exact $loads $unit]]"
  }
  set box [$net getTermBBox]
  format "    %-22s %-4s %-52s %-24s %5d  %-12s %-28s (%.1f,%.1f)-(%.1f,%.1f)" $net_name $layer $driver \
    [string map {_ASAP7_75t_L "" _ASAP7_75t_SL ""} $master] [llength $loads] \
    [expr {$driver eq "-" ? "-" : [unit_of $driver]}] [join $units ", "] \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]
}

if {![llength $area_worst]} { error "no routed gcell edge lies in the area $area_um um" }
say ""
say "Nets crossing the $net_edges worst edges of the area"
set area_worst [lrange [lsort -integer -index 1 [lsort -integer -index 2 $area_worst]] 0 $net_edges-1]
foreach edge $area_worst {
  lassign $edge direction free - column row usage capacity
  set index [edge_index $column $row]
  say ""
  say [format "  %s edge %s  used %d of %d, free %d" $direction [edge_place $column $row] $usage $capacity $free]
  say [format "    %-22s %-4s %-52s %-24s %5s  %-12s %-28s %s" net layer driver master loads "driver unit" "load units" "bounding box (um)"]
  if {![info exists crossing($direction,$index)]} continue
  foreach pair [lsort -index 0 $crossing($direction,$index)] {
    say [net_line {*}$pair]
  }
}

close $out

if {[llength $failures]} {
  error "capacity model differs from the router by more than $tolerance%: [join $failures {, }]"
}
puts "channel margin: every layer within $tolerance% of the router, report in $report"
set fewest [tcl::mathfunc::min {*}[lmap item $margin_line { lindex $item 1 }]]
set target [expr {[info exists ::env(MARGIN_FREE)] ? $::env(MARGIN_FREE) : 0}]
puts "channel margin: fewest free tracks in the area, [join $margin_line {, }]; target $target, [expr {$fewest >= $target ? "met" : "missed"}]"
