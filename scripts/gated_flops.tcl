# Share of flops behind clock gates in a routed block

set limit $::env(GATED_LIMIT_PCT)
puts "gated flops: $::env(CHECK_DB), at least $limit%"
read_db $::env(CHECK_DB)

# Follow each flop's clock up through buffers and inverters, and count it
# as gated where a clock gate drives that path
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  incr flops
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
      incr gated
      break
    }
    if {![regexp {^(BUF|INV)} $driver_master]} break
    set net [[$driver findITerm A] getNet]
  }
}
if {$flops == 0} {
  puts "gated flops: FAIL, no flops"
  exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "gated flops: %d of %d flops behind clock gates, %.1f%%" $gated $flops $share]

# Judge against the limit
if {$share < $limit} {
  puts [format "gated flops: FAIL, %.1f%% under %s%%" $share $limit]
  exit 1
}
puts [format "gated flops: PASS, %.1f%% at least %s%%" $share $limit]
