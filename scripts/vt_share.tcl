# Share of SLVT cells in a routed block

set limit $::env(SLVT_LIMIT_PCT)
set partitions [expr {[info exists ::env(VT_PARTITIONS)] ? $::env(VT_PARTITIONS) : ""}]
puts "vt share: $::env(CHECK_DB), SLVT limit $limit%"
read_db $::env(CHECK_DB)

# Count the standard cells by the flavour in their name. Ties, clock
# buffers, clock gates and lockup latches count; the physical cells (fill,
# decap and taps) and the blocks (macros and partitions) do not.
set block [ord::get_db_block]
set counts {}
set total 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr blocks $name
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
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

# Keep this level's counts for a level above it
if {[info exists ::env(VT_COUNTS)]} {
  set file [open $::env(VT_COUNTS) w]
  puts $file [list database $::env(CHECK_DB) cells $total flavours $counts]
  close $file
}

# Share of each flavour, and a verdict against the limit
set failed {}
proc judge {scope counts total} {
  set parts {}
  foreach flavour [lsort [dict keys $counts]] {
    set count [dict get $counts $flavour]
    lappend parts [format "%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set share [expr {100.0 * $slvt / $total}]
  set verdict [expr {$share > $::limit ? "FAIL" : "PASS"}]
  puts [format "vt share: %-16s SLVT %5.1f%% of %6d cells, %s: %s" $scope $share $total $verdict [join $parts {, }]]
  if {$verdict eq "FAIL"} {
    lappend ::failed [format "%s %.1f%%" $scope $share]
  }
}
judge [expr {[llength $partitions] ? "own cells" : "cells"}] $counts $total

# Add each partition's cells once for every instance of it
set block_counts $counts
set block_total $total
foreach {name path} $partitions {
  if {![dict exists $blocks $name]} {
    puts "vt share: FAIL, no instance of the partition $name"
    exit 1
  }
  if {![file readable $path]} {
    puts "vt share: FAIL, no counts of $name in $path"
    exit 1
  }
  set file [open $path]
  set level [read $file]
  close $file
  if {[catch {dict get $level cells} cells] || [catch {dict get $level flavours} flavours]} {
    puts "vt share: FAIL, $path cannot be read"
    exit 1
  }
  set instances [dict get $blocks $name]
  dict unset blocks $name
  judge "partition" $flavours $cells
  puts "vt share: $instances instances of $name, counted from [dict get $level database]"
  dict for {flavour count} $flavours {
    dict incr block_counts $flavour [expr {$instances * $count}]
  }
  incr block_total [expr {$instances * $cells}]
}
dict for {name count} $blocks {
  puts "vt share: $count instances of $name left out as macros"
}
if {[llength $partitions]} {
  judge "block as placed" $block_counts $block_total
}

# Judge against the limit
if {[llength $failed]} {
  puts "vt share: FAIL, SLVT over $limit% in [join $failed {, }]"
  exit 1
}
puts "vt share: PASS, SLVT within $limit%"
