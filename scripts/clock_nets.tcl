# ----------------------------------------------------------------------
# clock_nets.tcl    Clock nets, their cells and power for one interval
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeram_256x64 fakeram7_64x256 fakeram7_256x256}
set out_dir      $::env(CLOCK_OUT)
set interval     $::env(CLOCK_INTERVAL)

# ----------------------------------------------------------------------
# Design at the typical corner, as the power check reads it
# ----------------------------------------------------------------------

suppress_message STA 1212
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_names { read_lef $lef_dir/$macro.lef }
foreach vt {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# A placed stage has no wires yet, so it takes the platform's estimate
if {[info exists ::env(CLOCK_ESTIMATE)]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $out_dir/extracted.[pid].spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
}

read_saif -scope TOP/cse_tb/dut $::env(CLOCK_SAIF)
report_power -digits 6 > $out_dir/$interval.groups.rpt

# ----------------------------------------------------------------------
# Walk both trees from their ports
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A load passes the clock on when it is a buffer or inverter input or a
# clock gate's CLK; anything else is a sink
proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 0 }
  set cell [$master getName]
  set pin  [[$iterm getMTerm] getName]
  if {[string match ICG* $cell]} { return [expr {$pin eq "CLK"}] }
  if {[string match BUF* $cell] || [string match INV* $cell]} { return [expr {$pin eq "A"}] }
  return 0
}

proc sink_kind {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return sram }
  set cell [$master getName]
  if {[string match DLL* $cell] || [string match DHL* $cell]} { return latch }
  if {[$master isSequential]} { return flop }
  return other
}

# Gate above a net: unit gate, SRAM gate copy, fine gate, or none
proc gate_class {name} {
  if {[string match u_gate_*.u_icg $name]} { return unit }
  if {[string match sram_clock_gate_* $name]} { return sram_copy }
  if {[string match spare_g* $name]} { return spare }
  return fine
}

set rows {}
set drivers {}
foreach port {clk_core clk_fab} {
  set queue [list [list [[$block findBTerm $port] getNet] 0 none none]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level unit_gate gate
    set driver [expr {$level == 0 ? $port : [[[output_iterm_of_net $net] getInst] getName]}]
    set counts [dict create buffer 0 unit 0 sram_copy 0 fine 0 flop 0 latch 0 sram 0 other 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[passes_clock $iterm]} {
        set output [output_iterm $inst]
        set next_unit $unit_gate
        set next_gate $gate
        if {[string match ICG* [[$inst getMaster] getName]]} {
          dict incr counts [gate_class $name]
          set next_gate $name
          if {[gate_class $name] in {unit sram_copy}} { set next_unit $name }
        } else {
          dict incr counts buffer
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level + 1}] $next_unit $next_gate]
        }
      } else {
        dict incr counts [sink_kind $iterm]
      }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set sta_net [get_nets [$net getName]]
    set driver_pin [expr {$level == 0 ? "" : [get_pins $driver/[[[output_iterm_of_net $net] getMTerm] getName]]}]
    set activity [expr {$driver_pin eq "" ? {- - -} : [get_property $driver_pin activity]}]
    set master [expr {$level == 0 ? "port" : [[[$block findInst $driver] getMaster] getName]}]
    set location [expr {$level == 0 ? {0 0} : [[$block findInst $driver] getLocation]}]
    lappend rows [list [$net getName] $port $driver $master $level $unit_gate $gate \
      [format %.3f $length] [get_property $sta_net wire_capacitance] [get_property $sta_net pin_capacitance] \
      [lindex $activity 0] [lindex $activity 2] \
      [format %.2f [expr {double([lindex $location 0]) / $dbu}]] [format %.2f [expr {double([lindex $location 1]) / $dbu}]] \
      {*}[dict values $counts]]
    if {$level > 0} { lappend drivers $driver }
  }
}


set handle [open $out_dir/$interval.nets.tsv w]
puts $handle [join {net clock driver master level unit_gate gate wire_um wire_cap pin_cap density origin x_um y_um \
  n_buffer n_unit n_sram_copy n_fine n_flop n_latch n_sram n_other} "\t"]
foreach row $rows { puts $handle [join $row "\t"] }
close $handle

# ----------------------------------------------------------------------
# Power of every tree cell, and of the spares
# ----------------------------------------------------------------------

report_power -instances [get_cells $drivers] -digits 8 -format json > $out_dir/$interval.cells.json
report_power -instances [get_cells -quiet spare_g*] -digits 8 -format json > $out_dir/$interval.spares.json

# Cells that the timer counts in its clock group, whatever the walk found
set handle [open $out_dir/$interval.clock_group.txt w]
foreach inst [get_cells *] {
  if {[get_property $inst is_macro]} continue
  set clock 1
  set outputs 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    incr outputs
    if {![get_property $pin is_clock]} { set clock 0 }
  }
  if {$outputs && $clock} { puts $handle "[get_property $inst full_name]\t[get_property $inst ref_name]" }
}
close $handle

# Spare clock pins: their nets and activity
set handle [open $out_dir/$interval.spare_clocks.txt w]
foreach pin [get_pins -quiet spare_g*/CLK] {
  puts $handle "[get_property $pin full_name]\t[get_property [get_property $pin net] name]\t[get_property $pin is_clock]\t[get_property $pin activity]"
}
close $handle
puts "clock nets: [llength $rows], cells [llength $drivers]"
