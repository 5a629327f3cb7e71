# ----------------------------------------------------------------------
# cse_top.toml    Sign-off configuration of the cse_top macro
# ----------------------------------------------------------------------

include = ["signoff/cse_top.limits.toml", "signoff/cse_top.common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------

[files]
synth = "build/eco/synth/cse_top.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------

# The base is the routed layout of release 1.2, which the flow rebuilds
# from the base RTL before the change is wired on it from spare cells.
# The spare flops that the change takes are those renamed in
# build/flow/final.spares_used.txt
[frozen]
start  = "build/flow/13_final.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g00_ff0", "spare_g04_ff0", "spare_g04_ff2", "spare_g05_ff2", "spare_g10_ff0",
          "spare_g10_ff1", "spare_g11_ff0", "spare_g13_ff0", "spare_g13_ff1", "spare_g14_ff0",
          "spare_g14_ff1", "spare_g14_ff2", "spare_g16_ff0", "spare_g16_ff1", "spare_g17_ff0",
          "spare_g20_ff0", "spare_g21_ff0", "spare_g24_ff1", "spare_g26_ff0", "spare_g29_ff0",
          "spare_g29_ff1", "spare_g32_ff0", "spare_g32_ff1", "spare_g34_ff0", "spare_g37_ff0",
          "spare_g37_ff1", "spare_g38_ff0", "spare_g40_ff0", "spare_g46_ff0", "spare_g46_ff1",
          "spare_g51_ff0", "spare_g52_ff0", "u_bridge.u_reset.core_port_rst_fab_q*",
          "u_bridge.u_reset.fab_port_rst_core_q*", "u_bridge.u_cmd_stage.wr_count*",
          "u_bridge.u_cmd_stage.wr_gray*", "u_bridge.u_cmd_stage.rd_count*",
          "u_bridge.u_cmd_stage.rd_gray*", "u_bridge.u_report_fifo.wr_count*",
          "u_bridge.u_report_fifo.wr_gray*", "u_bridge.u_report_fifo.rd_count*",
          "u_bridge.u_report_fifo.rd_gray*", "u_energy.clipped*", "u_map*.added*",
          "u_map*.saturated_pair*", "u_regs.*_clipped*"]
reason = "the 32 spare flops that the change takes, listed by name, are renamed to the new registers, which carry the RTL names and join the clock tree as sinks; the 32 pointers of the two packet FIFOs, whose inferred register type the change alters, take the names of the patched netlist; the 127 free spare flops stay frozen as every other cell; V7 and the supply layers stay"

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

# Each own check on its planted bad input, in a copy of the project and
# its build. The two checks of the placed design name its database as old
# (-o), so that make never starts a layout stage in the copy. needs lists
# the built files over 1 MB that a command reads, which a copy of a build
# over 3 GB otherwise leaves out.

# Reset X check
[[fault]]
name    = "xcheck_tvalid_no_reset"
patch   = "tests/faults/xcheck_tvalid_no_reset.patch"
command = "make check-xcheck-rtl"
says    = "XCHECK FAIL rtl:"

# Scan shift
[[fault]]
name    = "scan_broken_link"
build   = "python3 tests/faults/scan_broken_link.py build/flow/final.v build/flow/final.scan_chains.rpt build/flow/final.v"
command = "make check-scan"
says    = "SCAN FAIL 1 of 16 chains"
needs   = ["build/flow/final.v"]

# Idle to full-load power ratio. The analysis judges the activity files of
# the last make check-power-ratio, because its netlist simulation takes
# about 25 minutes.
[[fault]]
name    = "power_busy_idle"
build   = "python3 tests/faults/power_busy_idle.py build/checks/power build/checks/power"
command = "make check-power-ratio-analysis"
says    = "POWER-RATIO FAIL idle"
needs   = ["build/flow/final.v", "build/checks/power/load.saif", "build/checks/power/idle.saif",
           "build/checks/power/netlist/layout.def"]

# SLVT share
[[fault]]
name    = "slvt_overuse"
build   = "python3 tests/faults/slvt_overuse.py build/flow/final.def build/flow/final.def"
command = "make check-slvt"
says    = "at most 28 %)  FAIL"
needs   = ["build/flow/final.def", "build/flow/3_scan_swap.def"]

# Floorplan and scan targets of the placed design
[[fault]]
name    = "floorplan_macro_turned"
build   = "python3 tests/faults/floorplan_macro_turned.py build/flow/7_detail_place.def build/flow/7_detail_place.def"
command = "make check-floorplan -o build/flow/7_detail_place.odb"
says    = "FAIL  orientation"
needs   = ["build/flow/7_detail_place.def", "build/flow/3_scan_swap.def"]

# Equivalence of the placed netlist, with smp_tready inverted
[[fault]]
name    = "equivalence_inverted_output"
build   = "python3 scripts/edit_netlist.py --in build/flow/7_detail_place.v --out build/flow/7_detail_place.v --invert-output smp_tready"
command = "make equivalence THREADS=4 -o build/flow/7_detail_place.odb"
says    = "smp_tready"
needs   = ["build/flow/7_detail_place.v", "build/synth/stages/*"]

# Spare cells, with one spare's output joined to a used net
[[fault]]
name    = "spare_output_used"
build   = "python3 tests/faults/spare_output_used.py build/flow/final.def build/flow/final.def"
command = "make spare-report"
says    = "spare output on a net"
needs   = ["build/flow/final.def"]

# Lockup latch behind a synchronizer's first stage, against the stitch rule
[[fault]]
name  = "lockup_behind_stage1"
build = "python3 tests/faults/lockup_behind_stage1.py build/flow/final.def build/flow/final.def"
fails = "crossings"
needs = ["build/flow/final.def"]

# A spare flop that the change left free, moved by one site, against the
# frozen placement of the base
[[fault]]
name  = "spare_flop_moved"
build = "python3 tests/faults/spare_flop_moved.py build/flow/final.def build/flow/final.def"
fails = "frozen"
needs = ["build/flow/final.def", "build/flow/13_final.def"]

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The committed abstract and timing models, against those that make views
# writes from the final layout
[[rebuilt]]
committed = "views/cse_top.lef"
built     = "build/views/cse_top.lef"

[[rebuilt]]
committed = "views/cse_top_*.lib"
built     = "build/views/cse_top_*.lib"
