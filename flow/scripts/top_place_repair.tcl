# Placement timing repair of the top level

# Repair setup on the legal placement; hold waits for the clock tree.
# The barred cells are not kept in the database, so bar them again.
set_dont_use $::env(DONT_USE_CELLS)

# Place the spare clusters and revision cells in the legal placement, before repair
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] top_port_buffers.tcl]
set ports [port_buffer_list]
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffer_removal
check_port_buffers $ports
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
