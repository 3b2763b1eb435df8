# Port buffers of the top level, before global placement
#
# The flow buffers the ports after this hook and before the placer, and
# its buffers would join no unit region: the placer would then keep the
# decode pins' buffers out of the east end, in the spine, and their 552
# nets would cross into the east end. The ports are buffered here instead,
# the buffers and the logic behind them join the unit of their pin edge,
# and the flow's own buffering is turned off for this step.
buffer_ports
set ::env(DONT_BUFFER_PORTS) 1

# Keep repair off the pin nets of the AXI readys and valids
# They carry the reset's mask, with one core cycle less the port budget.
# The south row has no cell rows, so repair could only buffer these nets
# through the west end, a detour of 75 ps to the pins below control and
# status; the port buffer drives the straight wire down to the pin instead.
foreach name {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid} {
  [[[ord::get_db_block] findBTerm $name] getNet] setDoNotTouch 1
}
source [file join [file dirname [info script]] top_units.tcl]
join_units [ord::get_db_block] $::env(TOP_UNIT_PLAN)
