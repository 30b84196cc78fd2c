# =============================================================================
# gulch_idb.func.sdc  Top level, functional mode
# =============================================================================

# Times in ps, capacitances in fF. Release 2.0, the faster speed grade:
# clk_a at 833 ps (1.2 GHz); release 1.3 ran it at 909 ps.
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_a   -period 833  [get_ports clk_a]
create_clock -name clk_b   -period 1000 [get_ports clk_b]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

set_clock_uncertainty -setup 27  [get_clocks clk_a]
set_clock_uncertainty -setup 30  [get_clocks clk_b]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8   [get_clocks {clk_a clk_b clk_cfg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The path table macro has a typical view only, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: scan shift is off and the reset bypass is not selected.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 250 [current_design]
set_max_fanout     32  [current_design]

# -----------------------------------------------------------------------------
# Domain A interface (clk_a)
# -----------------------------------------------------------------------------
set a_inputs  [get_ports {a_rx_tdata* a_rx_tkeep* a_rx_tlast a_rx_tvalid a_tx_tready a_time*}]
set a_outputs [get_ports {a_rx_tready a_tx_tdata* a_tx_tkeep* a_tx_tlast a_tx_tvalid a_crd_*}]
set outside_a [at_mean_arrival clk_a]

set_input_delay  {*}$outside_a -max 360 $a_inputs
set_input_delay  {*}$outside_a -min 0   $a_inputs
set_output_delay {*}$outside_a -max 360 $a_outputs
set_output_delay {*}$outside_a -min 0   $a_outputs

# -----------------------------------------------------------------------------
# Domain B interface (clk_b)
# -----------------------------------------------------------------------------
set b_inputs  [get_ports {b_rx_tdata* b_rx_tkeep* b_rx_tlast b_rx_tvalid b_tx_tready b_time*}]
set b_outputs [get_ports {b_rx_tready b_tx_tdata* b_tx_tkeep* b_tx_tlast b_tx_tvalid b_crd_*}]
set outside_b [at_mean_arrival clk_b]

set_input_delay  {*}$outside_b -max 400 $b_inputs
set_input_delay  {*}$outside_b -min 0   $b_inputs
set_output_delay {*}$outside_b -max 400 $b_outputs
set_output_delay {*}$outside_b -min 0   $b_outputs

# -----------------------------------------------------------------------------
# Register ring (clk_cfg)
# -----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set outside_cfg  [at_mean_arrival clk_cfg]

set_input_delay  {*}$outside_cfg -max 2500 $ring_inputs
set_input_delay  {*}$outside_cfg -min 0    $ring_inputs
set_output_delay {*}$outside_cfg -max 2500 $ring_outputs
set_output_delay {*}$outside_cfg -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Chains 0, 2, 4, 6 and 8 run on clk_a, 1, 3, 5, 7 and 9 on clk_b, 10 on
# clk_cfg. Each port takes the budget of its clock's interface.
set scan_a   [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set scan_b   [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set scan_cfg [get_ports {scan_in[10]}]
set_input_delay {*}$outside_a   -max 360  $scan_a
set_input_delay {*}$outside_a   -min 0    $scan_a
set_input_delay {*}$outside_b   -max 400  $scan_b
set_input_delay {*}$outside_b   -min 0    $scan_b
set_input_delay {*}$outside_cfg -max 2500 $scan_cfg
set_input_delay {*}$outside_cfg -min 0    $scan_cfg

set scan_a   [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set scan_b   [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set scan_cfg [get_ports {scan_out[10]}]
set_output_delay {*}$outside_a   -max 360  $scan_a
set_output_delay {*}$outside_a   -min 0    $scan_a
set_output_delay {*}$outside_b   -max 400  $scan_b
set_output_delay {*}$outside_b   -min 0    $scan_b
set_output_delay {*}$outside_cfg -max 2500 $scan_cfg
set_output_delay {*}$outside_cfg -min 0    $scan_cfg

# Scan data moves only in shift mode, which its own constraints time at
# 100 MHz. The scan flops' scan-input checks carry no condition on scan_en,
# so the case analysis above leaves the port paths of the chains timed at
# the functional period: cut their setup here and keep their hold.
set_false_path -setup -from [get_ports {scan_in*}]
set_false_path -setup -to   [get_ports {scan_out*}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The reset pins are asynchronous and reach only the clear pins of their
# synchronizer's first two flops. Bound them by one period of their own clock
# so that assertion reaches both flops within the cycle, and drop hold.
set_max_delay 833  -ignore_clock_latency -from [get_ports rst_a_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_b_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_a_n rst_b_n rst_cfg_n}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# clk_a, clk_b and clk_cfg are mutually asynchronous. Every crossing ends in
# a synchronizer or in held data that a synchronized flag qualifies. The
# bound is the shorter period of the pair: a Gray count then settles before
# its next change, and held data settles before its flag is seen.
set_max_delay 833  -ignore_clock_latency -from [get_clocks clk_a]   -to [get_clocks clk_b]
set_max_delay 833  -ignore_clock_latency -from [get_clocks clk_b]   -to [get_clocks clk_a]
set_max_delay 833  -ignore_clock_latency -from [get_clocks clk_a]   -to [get_clocks clk_cfg]
set_max_delay 833  -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_a]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_b]   -to [get_clocks clk_cfg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_b]
# The asynchronous clocks have no hold relation; the bound above stays.
set_false_path -hold -from [get_clocks clk_a]   -to [get_clocks {clk_b clk_cfg}]
set_false_path -hold -from [get_clocks clk_b]   -to [get_clocks {clk_a clk_cfg}]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_a clk_b}]
