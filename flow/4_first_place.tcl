# ----------------------------------------------------------------------
# 4_first_place.tcl    Rough placement that orders the scan chains
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage 3_scan_swap
read_constraints

source flow/array_fence.tcl
fence_array
global_placement -density $place_density -random_seed $place_seed
release_array_fence 4_first_place

write_stage 4_first_place
