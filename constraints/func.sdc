# ----------------------------------------------------------------------
# func.sdc    Functional mode constraints of cse_top
# ----------------------------------------------------------------------

# Units are ps and fF, as the ASAP7 libraries give them.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The core clock's period is 1000 ps, or the speed grade's, which its
# settings hand over as CORE_PERIOD_PS (Design Specification, section 11)
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period 2000 [get_ports clk_fab]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode holds the scan shift enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so they carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x256}]

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {pkt_in_tready pkt_out_tvalid pkt_out_tlast pkt_out_tdata[*]}]

# ----------------------------------------------------------------------
# West edge, sample stream on clk_core
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set west_inputs  [get_ports {smp_tvalid smp_tdata[*] smp_hf_strobe}]
set west_outputs [get_ports smp_tready]
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 400 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# ----------------------------------------------------------------------
# North edge, packet pair on clk_fab
# ----------------------------------------------------------------------

set north_inputs  [get_ports {pkt_in_tvalid pkt_in_tlast pkt_in_tdata[*] pkt_out_tready}]
set north_outputs [get_ports {pkt_in_tready pkt_out_tvalid pkt_out_tlast pkt_out_tdata[*]}]
set fab_outside   [at_mean_arrival clk_fab]

set_input_delay  {*}$fab_outside -max 900 $north_inputs
set_input_delay  {*}$fab_outside -min 0   $north_inputs
set_output_delay {*}$fab_outside -max 900 $north_outputs
set_output_delay {*}$fab_outside -min 0   $north_outputs

# ----------------------------------------------------------------------
# South edge, scan ports
# ----------------------------------------------------------------------

# The chains are idle here, but their ends stay timed so that every
# output has a budget. Half a core cycle each way is ample.
set scan_budget  [expr {$core_period / 2}]
set scan_outside [at_mean_arrival clk_core]
set_input_delay  {*}$scan_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0            [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# The packet FIFOs cross between the unrelated clocks through Gray
# pointers and two-flop synchronizers, and their words are held until a
# synchronized pointer releases them. Each crossing must arrive within
# one core cycle, whatever the tree adds, and has no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab]  -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Both resets assert asynchronously into the synchronizers. Bound them
# like a crossing, with no hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
