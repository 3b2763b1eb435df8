# Top level: functional mode

# Hold the scan enable low: the chains capture and every clock gate follows its enable.
set_case_analysis 0 [get_ports tst_scan_en]

source constraints/ifu_top/core_clk.sdc
