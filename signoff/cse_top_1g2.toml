# ----------------------------------------------------------------------
# cse_top_1g2.toml    Sign-off configuration of the 1.2 GHz speed grade
#                     of the cse_top macro
# ----------------------------------------------------------------------

# The same RTL as the 1.0 GHz macro, laid out anew at 832 ps with the
# settings of flow/grade_1g2.tcl into build/1g2 (make GRADE=1g2)
include = ["signoff/cse_top_1g2.limits.toml", "signoff/cse_top.common.toml"]
design  = "designs/cse_top_1g2.json"

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------

[files]
synth = "build/1g2/synth/cse_top.v"
def   = "build/1g2/flow/final.def"
gds   = "build/1g2/flow/final.gds"

# ----------------------------------------------------------------------
# Drop-in replacement
# ----------------------------------------------------------------------

# The start is the 1.0 GHz macro's final layout, which make builds in the
# same checkout: the grade keeps its ports, pin shapes, pin order and
# outline, and its supply straps and vias on M8, V8 and M9, so that a top
# built for either macro takes the other
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

# Room for a later change on spare cells, as the clip status change took
# 6.8 ps of setup from release 1.3, and the guard band on hold of the
# Design Specification, section 7
[[goal]]
figure = "setup_slack_ns"
min    = 0.025

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The func SDC takes the grade's core period from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "832" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Scan ports on the core clock, idle in functional mode, with half a core
# cycle each way
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# The own checks of the grade on its planted bad inputs, as for the
# 1.0 GHz macro but on build/1g2. The reset X fault is planted in the
# RTL, which the grade shares with the 1.0 GHz macro, so only the 1.0 GHz
# sign-off carries it. The checks of the placed design name its database
# as old (-o), so that make never starts a layout stage in the copy.

# Scan shift
[[fault]]
name    = "scan_broken_link"
build   = "python3 tests/faults/scan_broken_link.py build/1g2/flow/final.v build/1g2/flow/final.scan_chains.rpt build/1g2/flow/final.v"
command = "make check-scan GRADE=1g2"
says    = "SCAN FAIL 1 of 16 chains"
needs   = ["build/1g2/flow/final.v"]

# Idle to full-load power ratio, on the activity files of the last
# make check-power-ratio GRADE=1g2, which ran the bench at 0.832 ns
[[fault]]
name    = "power_busy_idle"
build   = "python3 tests/faults/power_busy_idle.py build/1g2/checks/power build/1g2/checks/power"
command = "make check-power-ratio-analysis GRADE=1g2"
says    = "POWER-RATIO FAIL idle"
needs   = ["build/1g2/flow/final.v", "build/1g2/checks/power/load.saif", "build/1g2/checks/power/idle.saif",
           "build/1g2/checks/power/netlist/layout.def"]

# SLVT share
[[fault]]
name    = "slvt_overuse"
build   = "python3 tests/faults/slvt_overuse.py build/1g2/flow/final.def build/1g2/flow/final.def"
command = "make check-slvt GRADE=1g2"
says    = "at most 28 %)  FAIL"
needs   = ["build/1g2/flow/final.def", "build/1g2/flow/3_scan_swap.def"]

# Floorplan and scan targets of the placed design
[[fault]]
name    = "floorplan_macro_turned"
build   = "python3 tests/faults/floorplan_macro_turned.py build/1g2/flow/7_detail_place.def build/1g2/flow/7_detail_place.def"
command = "make check-floorplan GRADE=1g2 -o build/1g2/flow/7_detail_place.odb"
says    = "FAIL  orientation"
needs   = ["build/1g2/flow/7_detail_place.def", "build/1g2/flow/3_scan_swap.def"]

# Equivalence of the placed netlist to rtl/, with smp_tready inverted
[[fault]]
name    = "equivalence_inverted_output"
build   = "python3 scripts/edit_netlist.py --in build/1g2/flow/7_detail_place.v --out build/1g2/flow/7_detail_place.v --invert-output smp_tready"
command = "make equivalence GRADE=1g2 THREADS=4 -o build/1g2/flow/7_detail_place.odb"
says    = "smp_tready"
needs   = ["build/1g2/flow/7_detail_place.v", "build/1g2/synth/stages/*"]

# Spare cells, with one spare's output joined to a used net
[[fault]]
name    = "spare_output_used"
build   = "python3 tests/faults/spare_output_used.py build/1g2/flow/final.def build/1g2/flow/final.def"
command = "make spare-report GRADE=1g2"
says    = "spare output on a net"
needs   = ["build/1g2/flow/final.def"]

# Lockup latch behind a synchronizer's first stage, against the stitch rule
[[fault]]
name  = "lockup_behind_stage1"
build = "python3 tests/faults/lockup_behind_stage1.py build/1g2/flow/final.def build/1g2/flow/final.def"
fails = "crossings"
needs = ["build/1g2/flow/final.def"]

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The grade's committed abstract and timing models, against those that
# make views GRADE=1g2 writes from its final layout
[[rebuilt]]
committed = "views/1g2/cse_top.lef"
built     = "build/1g2/views/cse_top.lef"

[[rebuilt]]
committed = "views/1g2/cse_top_*.lib"
built     = "build/1g2/views/cse_top_*.lib"
