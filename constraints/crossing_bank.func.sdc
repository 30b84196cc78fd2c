# =============================================================================
# crossing_bank.func.sdc  Crossing bank partition, functional mode
# =============================================================================

# Times in ps, capacitances in fF. Release 2.0, the faster speed grade:
# clk_a at 833 ps (1.2 GHz); release 1.3 ran it at 909 ps.
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_a -period 833  [get_ports clk_a]
create_clock -name clk_b -period 1000 [get_ports clk_b]

set_clock_uncertainty -setup 27 [get_clocks clk_a]
set_clock_uncertainty -setup 30 [get_clocks clk_b]
set_clock_uncertainty -hold  8  [get_clocks {clk_a clk_b}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer macro has a typical view only, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sram_2clk_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sram_2clk_128x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: scan shift is off.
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
# Corridor budgets
# -----------------------------------------------------------------------------
# Each bank port is registered on both sides, so one corridor path runs from
# a register at the top to a register in the bank, or back. The bank keeps
# 200 ps of the cycle for its side (clock to output and port buffer, or port
# buffer, wire and setup) and the corridor gets the rest.
set bank_share 200
set corridor_a [expr {833 - $bank_share}]
set corridor_b [expr {1000 - $bank_share}]

# -----------------------------------------------------------------------------
# North edge (clk_a)
# -----------------------------------------------------------------------------
set a_inputs  [get_ports {a_rst_n a_flush a_clear a_wr_* a_rec_credit a_push_credit a_stat_slot*}]
set a_outputs [get_ports {a_flush_idle a_rec_valid a_rec_hopid* a_rec_count* a_rec_cause*
                          a_push_valid a_push_first a_push_last a_push_data* a_push_hopid*
                          a_push_tsync a_stat a_drop_hold}]
set outside_a [at_mean_arrival clk_a]

set_input_delay  {*}$outside_a -max $corridor_a $a_inputs
set_input_delay  {*}$outside_a -min 0           $a_inputs
set_output_delay {*}$outside_a -max $corridor_a $a_outputs
set_output_delay {*}$outside_a -min 0           $a_outputs

# -----------------------------------------------------------------------------
# South edge (clk_b)
# -----------------------------------------------------------------------------
set b_inputs  [get_ports {b_rst_n b_flush b_clear b_wr_* b_rec_credit b_push_credit b_stat_slot*}]
set b_outputs [get_ports {b_flush_idle b_rec_valid b_rec_hopid* b_rec_count* b_rec_cause*
                          b_push_valid b_push_first b_push_last b_push_data* b_push_hopid*
                          b_push_tsync b_stat b_drop_hold}]
set outside_b [at_mean_arrival clk_b]

set_input_delay  {*}$outside_b -max $corridor_b $b_inputs
set_input_delay  {*}$outside_b -min 0           $b_inputs
set_output_delay {*}$outside_b -max $corridor_b $b_outputs
set_output_delay {*}$outside_b -min 0           $b_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Chain 0 runs on clk_a and chain 1 on clk_b; both come from top registers.
set_input_delay  {*}$outside_a -max $corridor_a [get_ports {scan_in[0]}]
set_input_delay  {*}$outside_a -min 0           [get_ports {scan_in[0]}]
set_input_delay  {*}$outside_b -max $corridor_b [get_ports {scan_in[1]}]
set_input_delay  {*}$outside_b -min 0           [get_ports {scan_in[1]}]
set_output_delay {*}$outside_a -max $corridor_a [get_ports {scan_out[0]}]
set_output_delay {*}$outside_a -min 0           [get_ports {scan_out[0]}]
set_output_delay {*}$outside_b -max $corridor_b [get_ports {scan_out[1]}]
set_output_delay {*}$outside_b -min 0           [get_ports {scan_out[1]}]

# Scan data moves only in shift mode, which its own constraints time at
# 100 MHz. The scan flops' scan-input checks carry no condition on scan_en,
# so the case analysis above leaves the port paths of the chains timed at
# the functional period: cut their setup here and keep their hold.
set_false_path -setup -from [get_ports {scan_in*}]
set_false_path -setup -to   [get_ports {scan_out*}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# clk_a and clk_b are asynchronous. Every crossing in the bank is a Gray
# count or a flag into a synchronizer, or held slot data that a synchronized
# count qualifies. The bound is the shorter period, so a Gray count settles
# before its next change and held data before its qualifier is seen.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
# The asynchronous clocks have no hold relation; the bound above stays.
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
