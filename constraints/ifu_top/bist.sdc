# Top level: memory test mode

# Hold the scan enable low: the chains capture and every clock gate follows its enable.
set_case_analysis 0 [get_ports tst_scan_en]

# Hold the BIST select high: the memory test owns the partitions' macros.
# The select register drives its value inverted on QN, so QN is held low.
set_case_analysis 0 [get_pins {u_bist.bank_bist_mode[*]*/QN}]

source constraints/ifu_top/core_clk.sdc
