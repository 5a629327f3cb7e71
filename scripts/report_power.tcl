# ----------------------------------------------------------------------
# report_power.tcl    Power of the layout for each activity file
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeram_256x64 fakeram7_64x256 fakeram7_256x256}
set out_dir      $::env(POWER_OUT)

# ----------------------------------------------------------------------
# Design at the typical corner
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
# The macros have a typical view only
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
puts "corner: typical, TT cells at 0.70 V and 25 C, typical SRAM views"

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}

# Extraction alone leaves the timer without wires, so the result goes
# through a SPEF file that the timer reads back.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: SPEF [file tail $::env(POWER_SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $out_dir/extracted.[pid].spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  puts "parasitics: extracted from the routed DEF with the kit's rules"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

report_parasitic_annotation -report_unannotated
puts "nets: [llength [get_nets *]]"

# ----------------------------------------------------------------------
# One report per interval
# ----------------------------------------------------------------------

foreach {name saif} $::env(POWER_ACTIVITY) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation > $out_dir/$name.annotation.rpt
  report_power -digits 6 > $out_dir/$name.power.rpt
  set hold [get_cells -quiet hold*]
  set handle [open $out_dir/$name.hold.rpt w]
  puts $handle "hold cells: [llength $hold]"
  close $handle
  if {[llength $hold]} { report_power -instances $hold -digits 6 >> $out_dir/$name.hold.rpt }
  set spares [get_cells -quiet spare_g*]
  set handle [open $out_dir/$name.spare.rpt w]
  puts $handle "spare cells: [llength $spares]"
  close $handle
  if {[llength $spares]} { report_power -instances $spares -digits 6 >> $out_dir/$name.spare.rpt }
  puts "interval $name: [file tail $saif]"
}
