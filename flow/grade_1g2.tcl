# ----------------------------------------------------------------------
# grade_1g2.tcl    Settings of the 1.2 GHz speed grade of cse_top
# ----------------------------------------------------------------------

# Read by flow/settings.tcl after the 1.0 GHz settings, which it
# overrides, and by make (build_dir, core_period_ps, signoff_config),
# which reads the value that follows each name. The grade is built from
# the same RTL as the 1.0 GHz macro, in a build folder of its own, with
# the same stage scripts (Design Specification, section 11).

set build_dir          build/1g2
set signoff_config     signoff/cse_top_1g2.toml

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# clk_core at 1.2 GHz in functional mode: 832 ps, so that the bench's
# half period is a whole picosecond. The func SDC reads it as
# CORE_PERIOD_PS, and bounds the crossings and resets to one such cycle.
set core_period_ps     832

# ----------------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------------

# The pins stand where the 1.0 GHz macro's final layout has them, read
# from its DEF, and the scan chains are stitched to them. The outline
# and the supply straps from M6 up are those of the settings above.
set pin_layout         build/flow/final.def

# No metal-only change: the routed stage with fill is the final layout
set final_stage        final

# ----------------------------------------------------------------------
# Vt plan
# ----------------------------------------------------------------------

# Synthesis maps the logic to LVT and SLVT at the grade's period and
# takes SLVT where timing asks for it. Flops, clock gates, the tree and
# every cell of the layout's repairs stay LVT.
set synth_vt_flavors   {LVT SLVT}

# ----------------------------------------------------------------------
# Repair aims
# ----------------------------------------------------------------------

# Sign-off asks the grade for at least 25 ps of setup at the slow corner,
# so that a later change on spares has room. The routed repair aims 15 ps
# above that for the spread against sign-off's extraction, as the
# 1.0 GHz macro's aims 10 ps above its 100.
set setup_margin       20
set routed_setup_margin 40

# Sign-off read 486 ps of slew at SS, against 320, on an INVx1 branch of
# scan_en whose eleven loads lie east while one, the ambiguity unit's
# gate, went west with the tree (173 um, 29 fF of wire). Such drivers
# are sized up after the tree, and the electrical repair runs again
# behind each setup repair.
set electrical_repair_after_setup 1
set scan_enable_reach  40.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# The grade's first global routes overflowed by one and two tracks at the
# east entrance of the read-path fence, x 54.7 to 55.3 um, where the M5
# pair at 55.38 um and its via stacks to the rails take nearly half of
# the horizontal tracks. Moved 2.4 um east, the pair at 57.78 um stands
# in root 1's halo, which has no rails, and the one at 52.38 um inside
# the fence. M6 and above keep their places.
set m5_offset          2.7

# ----------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------

# A gap between SLVT cells takes an SLVT filler, so that the implant runs
# on unbroken
set fill_cells         {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
