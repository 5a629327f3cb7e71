# ----------------------------------------------------------------------
# read_path_nets.tcl    Nets between the two reference channels in the
#                       synthesized netlist
# ----------------------------------------------------------------------

# Reads the floorplan's database, which holds the synthesized netlist as
# it came, and writes $flow_dir/1_floorplan.read_path.rpt. With the read
# register split by channel (read_split_bit set), the second channel's
# logic is every cell on a path of logic from root 2's or the ambiguity
# macro's read data to a read register from that bit up. Counted:
#   west   nets that leave the second channel's read registers
#   east   nets from outside that enter the second channel's logic,
#          other than the macros' read data (the selects)
# and the registers of the read path. Without read_split_bit the whole
# read register is one, and the report says so.

source flow/common.tcl
source flow/read_fence.tcl
read_stage 1_floorplan
set block [ord::get_db_block]

proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "read path nets: [$inst getName] has no output net"
}

set registers [read_registers $block]
if {![llength $registers]} { error "read path nets: the query u_ref_store.read_word* finds no register" }
set counts [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach name {read_word pss_reference amb_reference group_pipe sequence_pipe read_pending} {
    if {[string match u_ref_store.$name* [$inst getName]]} { dict incr counts $name }
  }
  dict incr counts all
}

set out [open $flow_dir/1_floorplan.read_path.rpt w]
puts $out "Read path of the reference store in the synthesized netlist"
puts $out ""
puts $out [format "sequential cells in the netlist     %6d" [dict get $counts all]]
foreach name {read_word pss_reference amb_reference group_pipe sequence_pipe read_pending} {
  puts $out [format "  u_ref_store.%-22s %6d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}

if {![info exists read_split_bit]} {
  puts $out ""
  puts $out "one read register of [llength $registers] bits in the first channel; no split"
  close $out
  puts "read path nets: [llength $registers] read registers, no split"
} else {

set high {}
foreach inst $registers {
  if {[read_register_index $inst] >= $read_split_bit} { lappend high $inst }
}
if {![llength $high]} { error "read path nets: no read register from bit $read_split_bit up" }

# Nets forward from the second channel's read data
set forward [dict create]
set work {}
foreach macro {u_ref_store.u_sram_root2.u_macro u_ref_store.u_sram_amb.u_macro} {
  foreach iterm [[$block findInst $macro] getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend work [$iterm getNet] }
  }
}
set macro_nets [dict create]
foreach net $work { dict set macro_nets [$net getName] 1 }
while {[llength $work]} {
  set next {}
  foreach net $work {
    if {[dict exists $forward [$net getName]]} continue
    dict set forward [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![combinational [$iterm getInst]]} continue
      foreach o [[$iterm getInst] getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend next [$o getNet] }
      }
    }
  }
  set work $next
}

# Cells backward from the second channel's read registers, within that cone
set cells [dict create]
set work [lmap inst $high { [$inst findITerm D] getNet }]
set seen [dict create]
while {[llength $work]} {
  set next {}
  foreach net $work {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || ![combinational [$iterm getInst]]} continue
      set inst [$iterm getInst]
      dict set cells [$inst getName] $inst
      foreach i [$inst getITerms] {
        if {[$i isInputSignal] && [$i getNet] ne "NULL"} { lappend next [$i getNet] }
      }
    }
  }
  set work $next
}
set logic [dict filter $cells script {name inst} {
  set inside 0
  foreach o [$inst getITerms] {
    if {[$o isOutputSignal] && [$o getNet] ne "NULL" && [dict exists $forward [[$o getNet] getName]]} { set inside 1 }
  }
  set inside
}]

# East: nets into that logic from outside it, other than read data
set internal [dict create]
dict for {name inst} $logic {
  foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { dict set internal [[$o getNet] getName] 1 } }
}
set east [dict create]
dict for {name inst} $logic {
  foreach i [$inst getITerms] {
    if {![$i isInputSignal] || [$i getNet] eq "NULL"} continue
    set net [$i getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set n [$net getName]
    if {[dict exists $internal $n] || [dict exists $macro_nets $n]} continue
    set driver "port"
    foreach d [$net getITerms] { if {[$d isOutputSignal]} { set driver [[$d getInst] getName] } }
    dict set east $n $driver
  }
}

# The registers behind the east nets, through logic
set sources [dict create]
set work [lmap n [dict keys $east] { $block findNet $n }]
set seen [dict create]
while {[llength $work]} {
  set next {}
  foreach net $work {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![combinational $inst]} { dict set sources [$inst getName] 1; continue }
      foreach i [$inst getITerms] {
        if {[$i isInputSignal] && [$i getNet] ne "NULL" && [[$i getNet] getSigType] ni {POWER GROUND}} { lappend next [$i getNet] }
      }
    }
    if {[llength [$net getBTerms]]} { dict set sources "port [[lindex [$net getBTerms] 0] getName]" 1 }
  }
  set work $next
}

# West: nets that leave the second channel's read registers
set west [dict create]
foreach inst $high { dict set west [[output_net $inst] getName] 1 }

puts $out ""
puts $out [format "second channel's read registers     %6d (bits from %d up)" [llength $high] $read_split_bit]
puts $out [format "second channel's logic cells        %6d" [dict size $logic]]
puts $out [format "nets west, out of its registers     %6d" [dict size $west]]
puts $out [format "nets east, into its logic           %6d" [dict size $east]]
dict for {net driver} $east { puts $out [format "  %-30s from %s" $net $driver] }
puts $out [format "registers and ports behind them     %6d" [dict size $sources]]
foreach name [lsort [dict keys $sources]] { puts $out "  $name" }
close $out
puts "read path nets: [llength $high] second-channel registers, [dict size $logic] logic cells,\
 [dict size $west] nets west, [dict size $east] nets east from [dict size $sources] registers and ports"
}
