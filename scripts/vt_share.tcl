# Share of SLVT cells in a routed block

set limit $::env(SLVT_LIMIT_PCT)
puts "vt share: $::env(CHECK_DB), SLVT limit $limit%"
read_db $::env(CHECK_DB)

# Count the standard cells by the flavour in their name, leaving out the
# physical cells (fill, decap and taps) and the macros
set block [ord::get_db_block]
set counts {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    puts "vt share: FAIL, no flavour in $name"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "vt share: FAIL, no standard cells"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "vt share: %-2s %5d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]

# Judge against the limit
if {$share > $limit} {
  puts [format "vt share: FAIL, SLVT %.1f%% over %s%%" $share $limit]
  exit 1
}
puts [format "vt share: PASS, SLVT %.1f%% of %d cells, within %s%%" $share $total $limit]
