# Top level: core and AXI clock constraints

# Units: ps and fF

# Hold the test clock select low, so that port clk drives the core clock
# through the test clock mux. Scan shift selects the test clock in its own file.
set_case_analysis 0 [get_ports tst_mode]

# Hold the test clock low: it serves only while tst_mode is 1, and the mux
# passes nothing of it here.
set_case_analysis 0 [get_ports tst_clk]

# Clocks
create_clock -name core_clk -period 1111 [get_ports clk]

# The AXI clock gate passes the core clock pulse that follows each cycle in
# which clk_axi_en was high, so axi_clk rises at every second core edge and
# stays high for half a core period.
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
  -edges {1 2 5} [get_pins u_clk_rst.u_axi_gate.u_icg/GCLK]

set_clock_uncertainty -setup 33 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# On-chip variation
#
# The partitions are timed by views of each corner, so they take the same
# derate as the cells. No instance of the top has a typical view only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the block edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Fetch target queue
set ftq_inputs [get_ports {ftq_valid ftq_start ftq_len ftq_hit_way ftq_block_id}]
set_input_delay {*}$core_outside -max 500 $ftq_inputs
set_input_delay {*}$core_outside -min 0 $ftq_inputs
set_output_delay {*}$core_outside -max 500 [get_ports ftq_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ftq_ready]

# Decode
set dec_outputs [get_ports {dec_valid dec_data dec_parcel_valid dec_block_id}]
set_output_delay {*}$core_outside -max 450 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs
set_input_delay {*}$core_outside -max 450 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]

# Fill link
set fill_inputs [get_ports {fill_valid fill_data fill_bank fill_set fill_way}]
set fill_outputs [get_ports {fill_credit fill_link_rst}]
set_input_delay {*}$core_outside -max 550 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 550 $fill_outputs
set_output_delay {*}$core_outside -min 0 $fill_outputs

# AXI4-Lite, on the AXI clock at both ends
set axi_inputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$axi_outside -max 800 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# AXI clock phase, from a flop of the core's clock unit
set_input_delay {*}$core_outside -max 500 [get_ports clk_axi_en]
set_input_delay {*}$core_outside -min 0 [get_ports clk_axi_en]

# Scan ports, which carry no data outside shift, take the budget of the fetch ports
set_input_delay {*}$core_outside -max 500 [get_ports tst_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports tst_scan_in]
set_output_delay {*}$core_outside -max 500 [get_ports tst_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports tst_scan_out]

source constraints/ifu_top/static_ports.sdc
