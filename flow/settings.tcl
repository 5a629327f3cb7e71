# ----------------------------------------------------------------------
# settings.tcl    Layout settings of cse_top by flow stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set synth_dir    [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set flow_dir     [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist      $synth_dir/cse_top.v
set func_sdc     constraints/func.sdc
set shift_sdc    constraints/shift.sdc
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names  {fakeram_256x64 fakeram7_64x256 fakeram7_256x256}
set vt_flavors   {LVT SLVT}

# DFFHQx4 has no scan twin. SLVT cells stay where synthesis put them,
# because every layout stage bars new ones, repairs included.
set dont_use     {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Frozen outline; the floorplan stops when the netlist it places starts
# outside the utilization band
set die_width          215.244
set die_height         162.000
set core_margin        1.08
set start_util_low     0.50
set start_util_high    0.58
set site_name          asap7sc7p5t
set macro_halo         2.0

# Eight rows are also 45 M4 pitches, which keeps the macro pins of the
# top and bottom bands on one track phase
set core_h_step        2.16
set macro_pin_pitch    0.048
set macro_pin_offset   0.012
set m4_x_offset        0.009
set m4_x_pitch         0.036

# The upper capture macro's lowest pin needs M4 spacing to the lower
# macro's obstruction, so the stack keeps ten M4 pitches apart
set macro_stack_gap    0.48
set pin_channel        24.0
set pin_strip_width    2.16

# The router's gcells start at the die origin
set route_gcell        0.57
set pin_strip_density  50
set row_min_width      14.0

# Flops are counted at the size of their scan twin
set scan_twin          {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ----------------------------------------------------------------------
# Taps and pins
# ----------------------------------------------------------------------

set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25
set pin_layer_h        M4
set pin_layer_v        M5
set pin_corner_keepout 2.0

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# M1 carries cell pins only
set pin_only_layer     M1
set signal_bottom      M2
set signal_top         M7
set clock_bottom       M4
set clock_top          M7
set supply_top         M9

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width         0.018
set m5_width           0.12
set m5_pitch           5.4
set m5_offset          0.3
set m6_width           0.288
set m6_pitch           5.4
set m6_offset          0.513
set m7_width           0.544
set m7_pitch           21.6
set m7_offset          3.0
set m8_width           1.6
set m8_pitch           21.6
set m8_offset          3.0
set m9_width           1.6
set m9_pitch           21.6
set m9_offset          3.0

# Cut pitches that keep the via arrays above M6 within the deck's spacing
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains        16
set scan_map           {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set lockup_cell        DLLx1_ASAP7_75t_L

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# One group's cells: label, cell and count. The flops are the design's
# own scan cell, and a register with a reset takes a spare AND2 or OR2 in
# front, as the design's registers do.
set spare_mix {
  ff     SDFHx1_ASAP7_75t_L   3
  icg    ICGx1_ASAP7_75t_L    1
  nand2_ NAND2x1_ASAP7_75t_L  2
  nor2_  NOR2x1_ASAP7_75t_L   2
  and2   AND2x2_ASAP7_75t_L   1
  or2    OR2x2_ASAP7_75t_L    1
  nand3  NAND3x1_ASAP7_75t_L  1
  nor3   NOR3x1_ASAP7_75t_L   1
  aoi22  AOI22x1_ASAP7_75t_L  1
  oai22  OAI22x1_ASAP7_75t_L  1
  ao22   AO22x1_ASAP7_75t_L   1
  xor2   XOR2x2_ASAP7_75t_L   1
  inv1_  INVx1_ASAP7_75t_L    2
  inv2   INVx2_ASAP7_75t_L    1
  buf2   BUFx2_ASAP7_75t_L    1
  buf4   BUFx4_ASAP7_75t_L    1
  buf8   BUFx8_ASAP7_75t_L    1
  hb4    HB4xp67_ASAP7_75t_L  1
}
set spare_tie_low       TIELOx1_ASAP7_75t_L
set spare_tie_high      TIEHIx1_ASAP7_75t_L
set spare_rows          4

# Every flop ends within this Manhattan distance of a group with a free
# flop; control and status logic gets the shorter reach
set spare_reach_control 15.0
set spare_reach_other   25.0
set spare_control_units {u_regs u_sequencer u_bridge u_pkt_rx u_pkt_tx u_sort u_map0 u_map1 u_map2}
set spare_data_words    {*.storage* *.write_data* *.read_stage* *.read_data*}
set spare_bin           2.0

# No group beside the clk_core pin, where the root gates go, nor in the
# mouths of the two reference channels, where routing is tightest (x0 y0
# x1 y1 in um)
set spare_root_keepout  12.0
set spare_keepouts      {{34 104 62 124} {126 104 156 124}}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density      0.64
set place_seed         11

# The first reference channel's read path sits in a fence across the
# channel's mouth, between the pin strips, this far below and above the
# macros' lower edge
set read_fence_below   12.0
set read_fence_above   6.0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_wire_layer   M5
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     30
set clock_sink_cluster 24

# Ports whose registers the sign-off holds near the mean clock arrival
set port_groups        {clk_core {smp_* scan_in* scan_out*} clk_fab {pkt_*}}

# Coarse unit gates sit in a block this far inside the clk_core pin
set root_gate_offset   6.0
set root_gate_pitch    2.16

# Each SRAM clock must lead the registers that drive its inputs by 40 ps
# at the fast corner, where the macros' 50 ps hold binds. Beyond 55 ps
# the read data of a bank whose registers sit close behind it misses
# hold at the slow corner, where the lead is twice as long and the
# macro's own delays stay typical. Branches longer than the span get a
# second buffer halfway.
set sram_lead_least    40
set sram_lead_most     55
set sram_gate_cell     ICGx4_ASAP7_75t_L
set sram_root_buffer   BUFx16f_ASAP7_75t_L
set sram_branch_width  *2
set sram_split_span    100.0

# Each branch waits behind its own chain of delay buffers, of 11 to 18 ps
# each at the fast corner, and the one next to the root takes the size
# that brings the lead nearest the aim. The routed stage sizes the chains
# again on the extraction.
set sram_lead_aim      47.5
set sram_delay_buffer  BUFx4_ASAP7_75t_L
set sram_delay_sizes   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_delay_limit   10

# The clk_fab tree waits for clk_core's through a chain of these
set fab_delay_buffer   BUFx4_ASAP7_75t_L
set fab_tolerance      10.0
set fab_delay_limit    20

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set setup_margin       10
set hold_margin        10
set electrical_repair_after_setup 0
set scan_enable_reach  0

# Hold repair takes the smallest buffer it may. With BUFx2 barred and the
# kit's two longest delay cells freed (the platform bars them with every
# fractional-drive cell), it takes BUFx3, HB3 and HB4, of 14 to 30 ps at
# the fast corner, where BUFx2 and HB1 give about 10 ps.
set hold_delay_cells   {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_barred_cells  {BUFx2_ASAP7_75t_L}

# Hold on extracted wires after the routed repair; the floor is the
# guard band that the flow requires
set hold_guard         10
set hold_floor         5
set slvt_cap_pct       28.0

# The routed repair aims setup at the release's 100 ps at the slow corner
# and 10 ps more for the spread against sign-off. Aimed at after the
# tree, the same slack took 1,500 cells more, and global routing then
# overflowed.
set routed_setup_margin 110

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# M5 to M7 are a tenth to a quarter used; less derating there clears
# the mouth of the first reference channel
set route_adjustments  {M2 0.30 M3 0.20 M4 0.20 M5 0.10 M6 0.10 M7 0.10}
set route_seed         11
set route_congestion_rounds 100
set route_time_limit   3000

# The first reference channel's mouth, where the margin report looks, and
# the free tracks that its worst edge should keep
set mouth_area         {34 100 66 127}
set mouth_margin       2

# ----------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------

set fill_cells         {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set image_width        800

# ----------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------

# The layout above is the 1.0 GHz macro: its routed stage is the base of
# the metal-only change, which writes the final files. A speed grade is
# a layout of its own from the same RTL, whose settings stand in
# flow/grade_NAME.tcl and override these (Design Specification,
# section 11).
set final_stage        13_final
set pin_layout         ""
set synth_vt_flavors   {LVT}

if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/grade_$::env(GRADE).tcl
}
