# ----------------------------------------------------------------------
# cse_top.toml    Sign-off configuration of the cse_top macro
# ----------------------------------------------------------------------

include = "signoff/cse_top.limits.toml"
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
# from the base RTL before the change is wired on it from spare cells
[frozen]
start  = "build/flow/13_final.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g*_ff*", "u_energy.clipped*", "u_map*.added*", "u_map*.saturated_pair*", "u_regs.*_clipped*"]
reason = "spare flops taken as new registers carry the RTL names and join the clock tree as sinks; V7 and the supply layers stay"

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
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# Scan ports on the core clock, idle in functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The tester's budget in shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "rst_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

# Functional ports keep their functional budgets in shift
[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "pkt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sram/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added in the layout; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*u_cmd_stage.wr_gray", "*u_cmd_stage.rd_gray", "*u_report_fifo.wr_gray", "*u_report_fifo.rd_gray"]
reason = "Gray pointers of the packet FIFOs, one bit changing per step, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["*u_cmd_stage.storage*", "*u_report_fifo.storage*"]
reason = "FIFO words are read only after their write pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_reset.core_rst_q", "*u_reset.fab_rst_q", "*u_reset.u_core_seq.u_sync.stage2", "*u_reset.u_fab_seq.u_sync.stage2"]
reason = "each domain's resets are synchronized into the other domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted at once and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["shift"]
reason = "under scan_mode the tester drives the resets straight from the pins, on the shift clocks"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "test mode pin, held for the whole of a test"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
mode = "func"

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
