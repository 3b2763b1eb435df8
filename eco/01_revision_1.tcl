# Metal revision 1: bit 0 from its tie-high cell

set high [eco_inst {u_csr.g_rev[0].u_rev_hi}]
set low [eco_inst {u_csr.g_rev[0].u_rev_lo}]
set loads [eco_loads [eco_net $low L]]
if {![llength $loads]} { error "eco: revision bit 0 drives nothing" }
set one [eco_net $high H]
foreach load $loads {
  eco_connect {*}$load $one
}
