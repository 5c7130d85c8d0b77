# ============================================================================
# spe_parity_func.sdc
# Functional mode constraints of spe, parity-protected banks
# ============================================================================

# Written by scripts/write_constraints.py from constraints/func.sdc.in
# and constraints/grades.json. Change those and run make constraints.

# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name hclk     -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The flow reads this file again once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its delays are derated by 10% at
# every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation. The enable also reaches the test
# enable of every clock gate.
set_case_analysis 0 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

# The budgets outside the block are the grade's shares of its core
# period of 1000 ps: 65% at the weight port, 45% at the
# load port and 40% at the result port.
set core [at_mean_arrival clk_core]

# Weight port
set weight_inputs [get_ports {weight_valid weight_data*}]
set_input_delay  {*}$core -min 0   $weight_inputs
set_input_delay  {*}$core -max 650 $weight_inputs
set_output_delay {*}$core -min 0   [get_ports weight_ready]
set_output_delay {*}$core -max 650 [get_ports weight_ready]

# Activation load port
set load_inputs [get_ports {load_valid load_data*}]
set_input_delay  {*}$core -min 0   $load_inputs
set_input_delay  {*}$core -max 450 $load_inputs
set_output_delay {*}$core -min 0   [get_ports load_ready]
set_output_delay {*}$core -max 450 [get_ports load_ready]

# Result port
set result_outputs [get_ports {result_valid result_data*}]
set_input_delay  {*}$core -min 0   [get_ports result_ready]
set_input_delay  {*}$core -max 400 [get_ports result_ready]
set_output_delay {*}$core -min 0   $result_outputs
set_output_delay {*}$core -max 400 $result_outputs

# ----------------------------------------------------------------------------
# hclk interfaces
# ----------------------------------------------------------------------------

# The AHB-Lite ports have 50% of the hclk period of 2000 ps
# outside the block.
set fabric [at_mean_arrival hclk]

# AHB-Lite slave
set ahb_inputs  [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_input_delay  {*}$fabric -max 1000 $ahb_inputs
set_output_delay {*}$fabric -min 0    $ahb_outputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# A chain runs on one clock, which the stitching chooses, so the scan ports
# carry a budget on both clocks, 50% of the core period outside
# the block. Every line adds its delay, so that reading the file again after
# the clock tree replaces each one in place.
set_input_delay  {*}$core   -min 0   [get_ports scan_in*]  -add_delay
set_input_delay  {*}$core   -max 500 [get_ports scan_in*]  -add_delay
set_input_delay  {*}$fabric -min 0   [get_ports scan_in*]  -add_delay
set_input_delay  {*}$fabric -max 500 [get_ports scan_in*]  -add_delay
set_output_delay {*}$core   -min 0   [get_ports scan_out*] -add_delay
set_output_delay {*}$core   -max 500 [get_ports scan_out*] -add_delay
set_output_delay {*}$fabric -min 0   [get_ports scan_out*] -add_delay
set_output_delay {*}$fabric -max 500 [get_ports scan_out*] -add_delay

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and go only into two-stage
# synchronizers, the core reset into one on each clock. The wire to each
# first stage is bounded to one core period without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n hresetn}]

# The reset pins are not clocked and the synchronizer absorbs any arrival
# time, so their hold check is dropped.
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The register bridge carries each access from hclk to clk_core by a
# four-phase request and acknowledge through two-stage synchronizers, with
# address and write data held stable until the synchronized request samples
# them. The request and the bundled data are bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]

# The core side samples the bundled data only after the synchronized request,
# so a hold check on this crossing has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# The acknowledge and the read data held behind it return from clk_core to
# hclk, bounded to one core period as well.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]

# The hclk side samples the read data only after the synchronized
# acknowledge, so hold has no meaning on this crossing either.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
