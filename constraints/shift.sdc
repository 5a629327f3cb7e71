# ----------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints of cse_top
# ----------------------------------------------------------------------

# Units are ps and fF, as the ASAP7 libraries give them.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives both clocks with one waveform, so the two domains are
# timed as one here and chains cross them through lockup latches.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab  -period 10000 [get_ports clk_fab]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift holds scan_en high, and scan_mode takes the resets from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# Scan ports on the tester clock
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set fab_outside  [at_mean_arrival clk_fab]

set_input_delay  {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[*]}]

# Under scan_mode the resets reach the logic straight from the pins
set_input_delay  {*}$core_outside -max 2000 [get_ports rst_core_n]
set_input_delay  {*}$core_outside -min 0    [get_ports rst_core_n]
set_input_delay  {*}$fab_outside  -max 2000 [get_ports rst_fab_n]
set_input_delay  {*}$fab_outside  -min 0    [get_ports rst_fab_n]

# ----------------------------------------------------------------------
# Functional ports, held to their functional budgets
# ----------------------------------------------------------------------

set west_inputs   [get_ports {smp_tvalid smp_tdata[*] smp_hf_strobe}]
set north_inputs  [get_ports {pkt_in_tvalid pkt_in_tlast pkt_in_tdata[*] pkt_out_tready}]
set north_outputs [get_ports {pkt_in_tready pkt_out_tvalid pkt_out_tlast pkt_out_tdata[*]}]

set_input_delay  {*}$core_outside -max 400 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 400 [get_ports smp_tready]
set_output_delay {*}$core_outside -min 0   [get_ports smp_tready]

set_input_delay  {*}$fab_outside -max 900 $north_inputs
set_input_delay  {*}$fab_outside -min 0   $north_inputs
set_output_delay {*}$fab_outside -max 900 $north_outputs
set_output_delay {*}$fab_outside -min 0   $north_outputs
