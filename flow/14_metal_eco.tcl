# ----------------------------------------------------------------------
# 14_metal_eco.tcl    Metal-only change wired from spare cells
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 13_final $both_corners
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
source $eco_dir/patch.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Spares taken
# ----------------------------------------------------------------------

# A spare is free while every input sits on its group's tie-low net and
# no output is wired; anything else means the base is not the one the
# edits were written for
set changed_nets {}
foreach name $eco_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(spare_g[0-9]+)_} $name -> group]} {
    error "metal eco: spare $name is not in the base"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "metal eco: spare $name is not fixed" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_lo"} {
        error "metal eco: input [[$iterm getMTerm] getName] of $name is off its tie net"
      }
      lappend changed_nets [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "metal eco: output of $name is already wired"
    }
  }
}

# ----------------------------------------------------------------------
# New nets and connections
# ----------------------------------------------------------------------

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} { error "metal eco: net $name exists in the base" }
  odb::dbNet_create $block $name
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "metal eco: no net $name" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "metal eco: $name is a supply" }
  return $net
}

foreach {name pin net_name} $eco_connections {
  set iterm [[$block findInst $name] findITerm $pin]
  set net [eco_net $net_name]
  $iterm connect $net
  lappend changed_nets $net
}

# Chain hops cut for the new flops, and registers whose next state moved
foreach {name pin net_name} $eco_rewires {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal eco: no register $name" }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend changed_nets [$iterm getNet]
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  lappend changed_nets $net
}
set changed_nets [lsort -unique $changed_nets]
puts "metal eco: [llength $eco_spares] spares, [llength $eco_new_nets] new nets, [llength $changed_nets] nets changed"

# The new registers take their RTL names, so that equivalence pairs them
# by name; a name is no mask, and the cell stays where it is
foreach {spare name} $eco_renames {
  [$block findInst $spare] rename $name
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# No cell moves, so placement is left as it is; only the changed nets
# lose their wires and are routed again
global_route -start_incremental
foreach net $changed_nets {
  if {[$net getSigType] eq "CLOCK" && [info exists ::env(ECO_KEEP_CLOCK_WIRES)]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/14_metal_eco.drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
  -droute_time_limit $route_time_limit -verbose 1

set report [open $flow_dir/14_metal_eco.nets.rpt w]
foreach net $changed_nets { puts $report [$net getName] }
close $report

check_placement -verbose
global_connect
require_supplies

# Spares taken, for the spare report
set report [open $flow_dir/final.spares_used.txt w]
foreach {name role} $eco_roles {
  set index [lsearch -exact $eco_renames $name]
  if {$index >= 0 && $index % 2 == 0} { set role "renamed [lindex $eco_renames [expr {$index + 1}]]" }
  puts $report [format "%-22s %s" $name $role]
}
close $report

# Chain report of the stitch stage with the lengths after the change
set source [open $flow_dir/scan_chains.rpt]
set target [open $flow_dir/final.scan_chains.rpt w]
foreach line [split [string trimright [read $source]] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+flops\s+(\d+)(.*)$} $line -> chain flops rest]} {
    set line [format "chain %2d  flops %5d%s" $chain [lindex $eco_chain_lengths $chain] $rest]
  }
  puts $target $line
}
close $source
close $target

# ----------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $flow_dir/final.odb.tmp
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v
file rename -force $flow_dir/final.odb.tmp $flow_dir/final.odb

# A miss keeps its database and worst paths for a look
source flow/figures.tcl
if {[catch { layout_figures final } message]} {
  write_db $flow_dir/14_metal_eco.failed.odb
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $flow_dir/14_metal_eco.failed_setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack > $flow_dir/14_metal_eco.failed_hold.rpt
  error $message
}
