# Top level: asynchronous inputs and static outputs

# Units: ps

# Asynchronous inputs
set async_inputs [get_ports {rst_n tst_bist_start}]

# The reset and the memory test start each enter a two-flop synchronizer.
# Bound their wire to the first stage to one core period.
set_max_delay 1111 -ignore_clock_latency -from $async_inputs

# A synchronizer's first stage needs no hold check.
set_false_path -hold -from $async_inputs

# Memory test results
set static_outputs [get_ports {tst_bist_done tst_bist_fail}]

# The results change only when a test ends, and the tester reads them at
# any time after tst_bist_done rises, so they carry no clock relation.
# Bound their wire from the register to one core period.
set_max_delay 1111 -ignore_clock_latency -to $static_outputs

# Being static while they are read, the results need no hold check.
set_false_path -hold -to $static_outputs
