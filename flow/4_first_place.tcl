# ----------------------------------------------------------------------
# 4_first_place.tcl    Rough placement that orders the scan chains
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 3_scan_swap
read_constraints

global_placement -density $place_density -random_seed $place_seed

write_stage 4_first_place
