# Bank partition: memory test mode

# Hold the scan enable low: the chains capture and every clock gate follows its enable.
set_case_analysis 0 [get_ports tst_scan_en]

# Hold the BIST select high: the memory test owns the macros at the core clock.
set_case_analysis 1 [get_ports bist_mode]

source constraints/ifu_bank/core_clk.sdc
