# ----------------------------------------------------------------------
# grade_r16.tcl    Settings of the sixteen-row derivative of cse_top
# ----------------------------------------------------------------------

# Read by flow/settings.tcl after the 1.0 GHz settings, which it
# overrides, and by make (build_dir, core_period_ps, signoff_config,
# rows), which reads the value that follows each name. The derivative is
# built from the same RTL with sixteen rows, in an outline and a build
# folder of its own, with the same stage scripts (Design Specification,
# section 12).

set build_dir          build/r16
set signoff_config     signoff/cse_top_r16.toml
set core_period_ps     1000

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Passed to synthesis, the equivalence reference and the simulator builds
# of the RTL as CSE_ROWS
set rows               16

# No metal-only change: the routed stage with fill is the final layout
set final_stage        final

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# A core of 4,233 sites by 640 rows, about 4:3 with the margins, gives
# the synthesized netlist 54.0% starting utilization (Design
# Specification, section 12)
set die_width          230.742
set die_height         174.960

# The west pins keep the middle band's height, but clk_core stands in
# the band's middle. Near the band's top, where the pin placer put it,
# the root gates beside it sent map 2's SRAM branch 230 um along the
# band's upper edge, which carries the reference macros' read data, and
# that branch led its registers by 31.7 ps at the tree and by 22.7 ps on
# the extraction, under the 40 ps floor with no delay buffer to take
# out. From the middle the tree's latency to the east grows more than
# the branch's: map 2 leads by 62.1 ps and the ambiguity macro by
# 54.9 ps at the tree, where the delay chains take over.
set clock_pin_height   18.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The array's region at global placement: its cells at this density, in
# the capture strip and the middle band from this far east of the core's
# west edge, which stays free for the capture logic and the root gates
set array_density      0.62
set array_west_margin  8.0

# The first global route overflowed by one track on M2 along the middle
# band's upper edge under roots 1 and 2, where the array's reference
# delay lines crowded. The region leaves three row pairs free there.
set array_top_gap      6.48

# The read register is split by channel (Design Specification, section
# 13): its bits from read_split_bit up hold the second channel's slice
# and, with the cells on root 2's and the ambiguity macro's read data,
# sit in a fence of their own in the second channel's mouth, this far
# below and above the macros' lower edge (um). Below, it abuts the
# array's region, which ends the macro halo under the north band there.
set read_split_bit     128
set read_fence_second  {2.0 9.0}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The final stage read 347 ps of slew at SS, against 320, on array flops
# behind an INVx1 that the setup repair had put into the scan_en tree,
# which case analysis holds still. As in the speed grade, the electrical
# repair runs again behind each setup repair, and the x1 and x2 drivers
# of scan-enable nets that span more than 40 um are sized up after the
# tree.
set electrical_repair_after_setup 1
set scan_enable_reach  40.0

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The mouths of the two reference channels, whose macros stand 12.96 um
# higher than in the 1.0 GHz outline
set spare_keepouts     {{34 117 62 137} {127 117 157 137}}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set mouth_area         {34 113 66 140}
