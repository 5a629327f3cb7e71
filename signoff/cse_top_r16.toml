# ----------------------------------------------------------------------
# cse_top_r16.toml    Sign-off configuration of the sixteen-row
#                     derivative of the cse_top macro
# ----------------------------------------------------------------------

# The same RTL as the 1.0 GHz macro with sixteen rows, laid out in an
# outline of its own with the settings of flow/grade_r16.tcl into
# build/r16 (make GRADE=r16). The design file passes CSE_ROWS = 16.
include = ["signoff/cse_top_r16.limits.toml", "signoff/cse_top.common.toml"]
design  = "designs/cse_top_r16.json"

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------

[files]
synth = "build/r16/synth/cse_top.v"
def   = "build/r16/flow/final.def"
gds   = "build/r16/flow/final.gds"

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

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# The own checks of the derivative on its planted bad inputs, on
# build/r16. The checks of the placed design name its database as old
# (-o), so that make never starts a layout stage in the copy.

# The design file without its row define builds eight rows. The goals on
# the bench's row count catch it, but a fault cannot name goals, so it
# names the match of the sixteen-row final netlist to that RTL.
[[fault]]
name  = "row_define_dropped"
build = "python3 tests/faults/row_define_dropped.py designs/cse_top_r16.json designs/cse_top_r16.json"
fails = "rtl"
needs = ["build/r16/flow/final.def", "build/r16/synth/cse_top.v"]

# Reset X check of the RTL built with sixteen rows
[[fault]]
name    = "xcheck_tvalid_no_reset"
patch   = "tests/faults/xcheck_tvalid_no_reset.patch"
command = "make check-xcheck-rtl GRADE=r16"
says    = "XCHECK FAIL rtl:"

# Scan shift
[[fault]]
name    = "scan_broken_link"
build   = "python3 tests/faults/scan_broken_link.py build/r16/flow/final.v build/r16/flow/final.scan_chains.rpt build/r16/flow/final.v"
command = "make check-scan GRADE=r16"
says    = "SCAN FAIL 1 of 16 chains"
needs   = ["build/r16/flow/final.v"]

# Idle to full-load power ratio, on the activity files of the last
# make check-power-ratio GRADE=r16
[[fault]]
name    = "power_busy_idle"
build   = "python3 tests/faults/power_busy_idle.py build/r16/checks/power build/r16/checks/power"
command = "make check-power-ratio-analysis GRADE=r16"
says    = "POWER-RATIO FAIL idle"
needs   = ["build/r16/flow/final.v", "build/r16/checks/power/load.saif", "build/r16/checks/power/idle.saif",
           "build/r16/checks/power/netlist/layout.def"]

# SLVT share
[[fault]]
name    = "slvt_overuse"
build   = "python3 tests/faults/slvt_overuse.py build/r16/flow/final.def build/r16/flow/final.def"
command = "make check-slvt GRADE=r16"
says    = "at most 28 %)  FAIL"
needs   = ["build/r16/flow/final.def", "build/r16/flow/3_scan_swap.def"]

# Floorplan and scan targets of the placed design
[[fault]]
name    = "floorplan_macro_turned"
build   = "python3 tests/faults/floorplan_macro_turned.py build/r16/flow/7_detail_place.def build/r16/flow/7_detail_place.def"
command = "make check-floorplan GRADE=r16 -o build/r16/flow/7_detail_place.odb"
says    = "FAIL  orientation"
needs   = ["build/r16/flow/7_detail_place.def", "build/r16/flow/3_scan_swap.def"]

# The read path's fences, on read registers named under a generate
# scope, which the fence's query no longer finds (plan review E1)
[[fault]]
name    = "read_fence_no_register"
build   = "python3 tests/faults/read_word_renamed.py build/r16/flow/5_scan_stitch.def build/r16/flow/5_scan_stitch.def"
command = "make check-read-fence GRADE=r16 -o build/r16/flow/5_scan_stitch.odb"
says    = "READ-FENCE FAIL: read path: the query u_ref_store.read_word* finds no register"
needs   = ["build/r16/flow/5_scan_stitch.def"]

# Equivalence of the placed netlist to rtl/ at sixteen rows, with
# smp_tready inverted
[[fault]]
name    = "equivalence_inverted_output"
build   = "python3 scripts/edit_netlist.py --in build/r16/flow/7_detail_place.v --out build/r16/flow/7_detail_place.v --invert-output smp_tready"
command = "make equivalence GRADE=r16 THREADS=4 -o build/r16/flow/7_detail_place.odb"
says    = "smp_tready"
needs   = ["build/r16/flow/7_detail_place.v", "build/r16/synth/stages/*"]

# Spare cells, with one spare's output joined to a used net
[[fault]]
name    = "spare_output_used"
build   = "python3 tests/faults/spare_output_used.py build/r16/flow/final.def build/r16/flow/final.def"
command = "make spare-report GRADE=r16"
says    = "spare output on a net"
needs   = ["build/r16/flow/final.def"]

# Lockup latch behind a synchronizer's first stage, against the stitch rule
[[fault]]
name  = "lockup_behind_stage1"
build = "python3 tests/faults/lockup_behind_stage1.py build/r16/flow/final.def build/r16/flow/final.def"
fails = "crossings"
needs = ["build/r16/flow/final.def"]

# The simulator builds without the row define, which the X check's RTL
# run must catch
[[fault]]
name    = "xcheck_row_define_not_passed"
patch   = "tests/faults/row_define_not_passed.patch"
command = "make check-xcheck-rtl GRADE=r16"
says    = "XCHECK FAIL rtl: rows 8"

# The same for the power check, on its RTL run alone, because the netlist
# run takes about 25 minutes
[[fault]]
name    = "power_row_define_not_passed"
patch   = "tests/faults/row_define_not_passed.patch"
command = "make check-power-ratio-rtl GRADE=r16"
says    = "POWER-RATIO FAIL rows 8"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The derivative's committed abstract and timing models, against those
# that make views GRADE=r16 writes from its final layout
[[rebuilt]]
committed = "views/r16/cse_top.lef"
built     = "build/r16/views/cse_top.lef"

[[rebuilt]]
committed = "views/r16/cse_top_*.lib"
built     = "build/r16/views/cse_top_*.lib"
