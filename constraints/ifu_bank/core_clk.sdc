# Bank partition: core clock constraints

# Units: ps and fF

# Clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# Every port is registered inside the partition, so a budget is the time
# outside it, counted from the mean clock arrival at the registers. Each
# line gives the top's path at SS (estimate), then a budget that leaves
# the top at least 100 ps over it:
# - a top register at the partition's pins: clock to output and inverter
#   100 ps, a buffer and 30 um of channel 30 ps, so 130 ps and 250 ps;
# - the slot read, from the pointer's issue register up to 400 um along
#   the spine at 0.6 ps/um: 340 ps and 450 ps;
# - the fill bus, from the fill unit in the middle of the spine, up to
#   230 um and the broadcast to eight partitions: 300 ps and 450 ps;
# - the slot data, through the qualifying AND and the OR chain of four
#   banks (100 ps) and up to 450 um of spine to the east-end register:
#   400 ps and 600 ps;
# - the other outputs, to their top unit's register up to 450 um away:
#   300 ps and 450 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set near_inputs [get_ports {rst tst_scan_en tst_scan_in req_valid req_row req_block_id req_seq bist_mode bist_start}]
set spine_inputs [get_ports {slot_read fill_valid fill_row fill_data}]
set_input_delay {*}$core_outside -max 250 $near_inputs
set_input_delay {*}$core_outside -min 0 $near_inputs
set_input_delay {*}$core_outside -max 450 $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs

set slot_outputs [get_ports slot_rdata]
set control_outputs [get_ports {tst_scan_out req_free fill_free slot_written bist_done bist_fail}]
set_output_delay {*}$core_outside -max 600 $slot_outputs
set_output_delay {*}$core_outside -min 0 $slot_outputs
set_output_delay {*}$core_outside -max 450 $control_outputs
set_output_delay {*}$core_outside -min 0 $control_outputs
