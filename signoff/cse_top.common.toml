# ----------------------------------------------------------------------
# cse_top.common.toml    Sign-off settings that the 1.0 GHz macro and
#                        its speed grades share
# ----------------------------------------------------------------------

# Included by signoff/cse_top.toml and signoff/cse_top_1g2.toml beside
# their locked limits: port budgets beyond the specification's, macros,
# scan, clock domain crossings and the power mode. Both layouts come from
# the same RTL, with the same ports, scan and crossings.

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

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

