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
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names  {fakeram_256x64 fakeram7_64x256 fakeram7_256x256}
set vt_flavors   {LVT SLVT}

# DFFHQx4 has no scan twin, and SLVT waits for timing repair after the tree
set dont_use     {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set start_utilization  0.54
set aspect_width       4
set aspect_height      3
set core_margin        1.08
set site_name          asap7sc7p5t
set macro_halo         2.0
set pin_channel        24.0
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
# Placement
# ----------------------------------------------------------------------

set place_density      0.64
set place_seed         11
