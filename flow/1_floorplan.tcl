# ----------------------------------------------------------------------
# 1_floorplan.tcl    Outline, macros, rows, taps and pins
# ----------------------------------------------------------------------

source flow/common.tcl

load_libraries
read_verilog $netlist
link_design cse_top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------

set site    [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite $site_name]
set site_w  [um [$site getWidth]]
set row_h   [um [$site getHeight]]
set die_w   $die_width
set die_h   $die_height
set core_w  [expr {$die_w - 2 * $core_margin}]
set core_h  [expr {$die_h - 2 * $core_margin}]
if {abs($core_w / $site_w - round($core_w / $site_w)) > 1e-6 || abs($core_h / $core_h_step - round($core_h / $core_h_step)) > 1e-6} {
  error "core $core_w x $core_h um is no whole number of sites and row pairs"
}

# Starting utilization counts flops at their scan twin's size and macros
# with their halos
set cell_area  0.0
set macro_area 0.0
set lib_master [dict create]
foreach master [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] getMasters] {
  dict set lib_master [$master getName] $master
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ([um [$master getWidth]] + 2 * $macro_halo) * ([um [$master getHeight]] + 2 * $macro_halo)}]
    continue
  }
  regsub {_ASAP7_75t_L$} $name "" base
  if {[dict exists $scan_twin $base]} {
    set master [dict get $lib_master "[dict get $scan_twin $base]_ASAP7_75t_L"]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_util [expr {$cell_area / ($core_w * $core_h - $macro_area)}]

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
puts [format "starting utilization %.4f (cells %.1f um2, macros with halos %.1f um2), band %.2f to %.2f" \
  $start_util $cell_area $macro_area $start_util_low $start_util_high]
if {$start_util < $start_util_low || $start_util > $start_util_high} {
  error "starting utilization [format %.4f $start_util] leaves the band $start_util_low to $start_util_high"
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl

# The macros' M4 pins sit at a fixed offset on the M4 pitch from their
# origin. Macros flush with the bottom or top edge share one phase, since
# the core height is a whole number of pitches, and the M4 tracks move to
# that phase; otherwise the router finds no access to the pins.
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset $m4_x_offset -x_pitch $m4_x_pitch \
  -y_offset [expr {fmod($core_margin + $macro_pin_offset, $macro_pin_pitch)}] -y_pitch $macro_pin_pitch

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Macros are found by master and path; an instance missing or doubled
# stops the floorplan.
proc find_macro {master path} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {/ . \\ ""} [$inst getName]]
    if {$name eq [string map {/ .} $path]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macro $path ($master): [llength $found] instances found" }
  return [lindex $found 0]
}

# Lower-left corner in core coordinates, whatever the orientation
proc put_macro {inst x y orient} {
  set x0 [expr {round(($::core_margin + $x) * $::dbu)}]
  set y0 [expr {round(($::core_margin + $y) * $::dbu)}]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x0 - [$box xMin]}] [expr {2 * $y0 - [$box yMin]}]

  # A gcell that the pin edge cuts loses the M4 tracks under the macro,
  # though every track there carries a pin: the edge moves away from the
  # body onto the next gcell line
  set box   [$inst getBBox]
  set gcell [expr {round($::route_gcell * $::dbu)}]
  if {$orient eq "MY"} {
    set shift [expr {[$box xMax] / $gcell * $gcell - [$box xMax]}]
  } else {
    set shift [expr {(-[$box xMin]) % $gcell}]
  }
  set core [$::block getCoreArea]
  if {[$box xMin] + $shift >= [$core xMin] && [$box xMax] + $shift <= [$core xMax]} {
    $inst setLocation [expr {[lindex [$inst getLocation] 0] + $shift}] [lindex [$inst getLocation] 1]
  }
  $inst setPlacementStatus FIRM
}

set capture0 [find_macro fakeram_256x64   u_capture/u_sram0/u_macro]
set capture1 [find_macro fakeram_256x64   u_capture/u_sram1/u_macro]
set root0    [find_macro fakeram7_64x256  u_ref_store/u_sram_root0/u_macro]
set root1    [find_macro fakeram7_64x256  u_ref_store/u_sram_root1/u_macro]
set root2    [find_macro fakeram7_64x256  u_ref_store/u_sram_root2/u_macro]
set ambig    [find_macro fakeram7_64x256  u_ref_store/u_sram_amb/u_macro]
set map0     [find_macro fakeram7_256x256 u_map0/u_sram/u_macro]
set map1     [find_macro fakeram7_256x256 u_map1/u_sram/u_macro]
set map2     [find_macro fakeram7_256x256 u_map2/u_sram/u_macro]

set capture_w [um [[$capture0 getMaster] getWidth]]
set capture_h [um [[$capture0 getMaster] getHeight]]
set ref_w     [um [[$root0 getMaster] getWidth]]
set ref_h     [um [[$root0 getMaster] getHeight]]
set map_w     [um [[$map0 getMaster] getWidth]]
set map_h     [um [[$map0 getMaster] getHeight]]

# Capture pair stacked on the west edge, pins facing east
put_macro $capture0 0 0          MY
put_macro $capture1 0 [expr {$capture_h + $macro_stack_gap}] MY

# Map macros in the south band from the east edge, each with its own
# channel on its west side
set map_x [expr {$core_w - $map_w}]
foreach map [list $map2 $map1 $map0] {
  put_macro $map $map_x 0 R0
  set map_x [expr {$map_x - $pin_channel - $map_w}]
}
set map0_channel [expr {[um [[$map0 getBBox] xMin]] - $core_margin - $pin_channel}]
if {$map0_channel < $capture_w + 2 * $macro_halo} {
  error "outline too narrow: the first map channel starts at $map0_channel um, inside the capture macros"
}

# Reference pairs in the north band from the west edge, each pair facing
# across its own channel. The backs of the pairs are two halos apart.
set ref_y [expr {$core_h - $ref_h}]
set pair_x 0.0
foreach {west east} [list $root0 $root1 $root2 $ambig] {
  put_macro $west $pair_x $ref_y MY
  set east_x [expr {$pair_x + $ref_w + $pin_channel}]
  put_macro $east $east_x $ref_y R0
  set pair_x [expr {$east_x + $ref_w + 2 * $macro_halo}]
}
set north_east_x [expr {$pair_x - 2 * $macro_halo}]
set middle_low   [expr {max(2 * $capture_h + $macro_stack_gap, $map_h) + $macro_halo}]
set middle_high  [expr {$ref_y - $macro_halo}]
if {$north_east_x > $core_w - 2 * $site_w || $middle_high - $middle_low < 10.0} {
  error "outline too small for the north band or the middle band"
}
puts [format "bands: middle y %.2f to %.2f, north-east from x %.2f" $middle_low $middle_high $north_east_x]

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# A hard blockage holds each halo, so the keep-outs stand in the DEF
foreach inst [list $capture0 $capture1 $root0 $root1 $root2 $ambig $map0 $map1 $map2] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Every macro pin leaves on M4 towards the channel, so the horizontal
# tracks just beyond a pin edge's halo are the macro's own. A strip of
# lower cell density there leaves the cells room for their M2 wires.
# It starts behind the end caps, which the placer may not move.
set cap_w [expr {[um [[[ord::get_db] findMaster $tap_cell] getWidth]] + $site_w}]
foreach inst [list $capture0 $capture1 $root0 $root1 $root2 $ambig $map0 $map1 $map2] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[um [$box xMax]] + $macro_halo + $cap_w}]
    set x1 [expr {$x0 + $pin_strip_width}]
  } else {
    set x1 [expr {[um [$box xMin]] - $macro_halo - $cap_w}]
    set x0 [expr {$x1 - $pin_strip_width}]
  }
  create_blockage -region [list $x0 [um [$box yMin]] $x1 [um [$box yMax]]] -max_density $pin_strip_density
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

# Row pieces under 14 um beside a macro would get no tap, so none stay
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

set north_x [expr {[um [[$root2 getBBox] xMax]] + $macro_halo}]
set amb_box [$ambig getBBox]

# A product may hold clk_core at a height within the middle band, where
# the root gates and the SRAM branches that start beside it then run
if {[info exists clock_pin_height]} {
  set clock_y [expr {$core_margin + $middle_low + $clock_pin_height}]
  set_io_pin_constraint -pin_names clk_core -region [format "left:%.3f-%.3f" [expr {$clock_y - 0.5}] [expr {$clock_y + 0.5}]]
  set west_ports {smp_* rst_core_n}
} else {
  set west_ports {smp_* clk_core rst_core_n}
}
set_io_pin_constraint -pin_names [port_names $west_ports] \
  -region [format "left:%.3f-%.3f" [expr {$core_margin + $middle_low}] [expr {$core_margin + $middle_high}]]
set_io_pin_constraint -pin_names [port_names {pkt_* clk_fab rst_fab_n}] \
  -region [format "top:%.3f-%.3f" $north_x [expr {$die_w - $pin_corner_keepout}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$core_margin + $capture_w + $macro_halo}] [expr {[um [[$map0 getBBox] xMin]] - $macro_halo}]]

# No north pin sits over the reference macro east of the second channel
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance $pin_corner_keepout \
  -exclude [format "top:%.3f-%.3f" [expr {[um [$amb_box xMin]] - $macro_halo}] [expr {[um [$amb_box xMax]] + $macro_halo}]]

# A speed grade's signal pins take the shapes, layers and places that
# the 1.0 GHz macro's final layout gives them, so that either macro drops
# into the same place; the supply pins come with the grid. Every signal
# port must be found there once, with one shape.
proc copy_pins {def} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "no PINS section in $def" }
  set tech [ord::get_db_tech]
  set copied {}
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} { error "unread pin entry in $def: $entry" }
    if {[regexp {\+ SPECIAL} $entry]} continue
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {[llength $shapes] != 6} { error "pin $name of $def has [expr {[llength $shapes] / 6}] shapes, one expected" }
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\M} $entry -> status x y]} {
      error "pin $name of $def is not placed facing north"
    }
    lassign $shapes -> layer x0 y0 x1 y1
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of $def is no port of the netlist" }
    if {[dict exists $copied $name]} { error "pin $name stands twice in $def" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus $status
    dict set copied $name 1
  }
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $copied [$bterm getName]]} { error "port [$bterm getName] has no pin in $def" }
  }
  puts "pins: [dict size $copied] signal pins copied from $def"
}
if {$pin_layout ne ""} { copy_pins $pin_layout }

# ----------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------

require_constraints $flow_dir/1_floorplan.check_setup.rpt
require_legal_macros
write_stage 1_floorplan
