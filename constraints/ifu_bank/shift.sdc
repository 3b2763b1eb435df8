# Bank partition: scan shift mode

# Units: ps and fF

# Hold the scan enable high: every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports tst_scan_en]

# Clock
create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Drivers and loads at the partition edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
#
# A chain runs from the top's own flops or from the other chain of the
# same partition. At the test clock a fifth of the period covers any
# route across the top, so every port gets 2000 ps outside.
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

set test_inputs [all_inputs -no_clocks]
set_input_delay {*}$test_outside -max 2000 $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
set_output_delay {*}$test_outside -max 2000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]
