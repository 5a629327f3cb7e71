# ----------------------------------------------------------------------
# layout_image.tcl    Picture of the routed block
# ----------------------------------------------------------------------

source flow/settings.tcl

# The layout tool draws no picture, so the open one reads the DEF
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $lef_dir/$macro.lef }
read_def $flow_dir/final.def

save_image -width $image_width [file normalize $flow_dir/layout.png]
