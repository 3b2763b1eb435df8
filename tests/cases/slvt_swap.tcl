# Routed database with cells swapped to SLVT

# Load the database and the SLVT cells
read_db $::env(SWAP_DB_IN)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set share $::env(SWAP_SHARE_PCT)

# Swap every cell of a logic flavour in turn until the share is reached,
# leaving fill, decap, taps and macros as they are
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  lappend cells $inst
}
set wanted [expr {int(ceil([llength $cells] * $share / 100.0))}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} break
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt_name
  set slvt [$db findMaster $slvt_name]
  if {$slvt eq "NULL" || $slvt_name eq $name} continue
  if {[$inst swapMaster $slvt]} { incr swapped }
}
puts "slvt swap: $swapped of [llength $cells] cells swapped to SLVT"
write_db $::env(SWAP_DB_OUT)
