# Utilization of a routed block

set target $::env(UTILIZATION_TARGET_PCT)
set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
puts "utilization: $::env(CHECK_DB), target $target% with a tolerance of $tolerance percentage points"
read_db $::env(CHECK_DB)

# Add up cells, taps and macros, leaving out fill and decap cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$count == 0 || $core_area <= 0} {
  puts "utilization: FAIL, no cells or no core"
  exit 1
}
set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization: %d instances, %.1f um2 over a core of %.1f um2: %.2f%%" $count $area $core_area $utilization]

# Judge against the target
if {abs($utilization - $target) > $tolerance} {
  puts [format "utilization: FAIL, %.2f%% is more than %s percentage points from %s%%" $utilization $tolerance $target]
  exit 1
}
puts [format "utilization: PASS, %.2f%% within %s percentage points of %s%%" $utilization $tolerance $target]
