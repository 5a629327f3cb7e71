# ----------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a placed DEF
# ----------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(CHECK_DEF)

# Cells without logic have no simulation model
set physical {}
foreach master [[ord::get_db_block] getInsts] {
  set name [[$master getMaster] getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    if {$name ni $physical} { lappend physical $name }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
