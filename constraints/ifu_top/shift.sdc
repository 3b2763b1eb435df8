# Top level: scan shift mode

# Units: ps and fF

# Select the test clock at the mux.
set_case_analysis 1 [get_ports tst_mode]

# Hold the scan enable high: every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports tst_scan_en]

# Hold the core clock low: the mux passes nothing of it in scan shift.
set_case_analysis 0 [get_ports clk]

# Clock
create_clock -name test_clk -period 10000 [get_ports tst_clk]
set_clock_uncertainty -setup 33 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the block edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
#
# Every flop shifts on the test clock, so the functional ports are timed
# on it too. A fifth of the test period covers any route across the top,
# so every port gets 2000 ps outside.
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

set test_inputs [get_ports -filter "direction == input" {ftq_* dec_ready fill_* axi_* clk_axi_en tst_scan_in}]
set test_outputs [get_ports -filter "direction == output" {ftq_ready dec_* fill_* axi_* tst_scan_out}]
set_input_delay {*}$test_outside -max 2000 $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
set_output_delay {*}$test_outside -max 2000 $test_outputs
set_output_delay {*}$test_outside -min 0 $test_outputs

source constraints/ifu_top/static_ports.sdc
