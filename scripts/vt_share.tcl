# Share of SLVT cells in a routed block

set limit $::env(SLVT_LIMIT_PCT)
set partitions [expr {[info exists ::env(VT_PARTITIONS)] ? $::env(VT_PARTITIONS) : ""}]
puts "vt share: $::env(CHECK_DB), SLVT limit $limit%"
read_db $::env(CHECK_DB)

# Count the standard cells by the flavour in their name. Ties, clock
# buffers, clock gates and lockup latches count; the physical cells (fill,
# decap and taps) and the blocks (macros and partitions) do not. Spare
# cells and their ties (spare_*) count, and are kept apart as well.
set block [ord::get_db_block]
set counts {}
set total 0
set spare_counts {}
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
  if {[string match spare_* [$inst getName]]} {
    dict incr spare_counts $flavour
  }
}
if {$total == 0} {
  puts "vt share: FAIL, no standard cells"
  exit 1
}

# Keep this level's counts for a level above it
if {[info exists ::env(VT_COUNTS)]} {
  set file [open $::env(VT_COUNTS) w]
  puts $file [list database $::env(CHECK_DB) cells $total flavours $counts spares $spare_counts]
  close $file
}

# Share of each flavour, and a verdict against the limit. The spares are
# RVT, so leaving them out raises the SLVT share: the higher share of the
# two is judged.
set failed {}
proc count_of {counts flavour} {
  expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}
}
proc judge {scope counts total spare_counts} {
  set parts {}
  foreach flavour [lsort [dict keys $counts]] {
    set count [dict get $counts $flavour]
    lappend parts [format "%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
  }
  set slvt [count_of $counts SL]
  set share [expr {100.0 * $slvt / $total}]
  set spares [tcl::mathop::+ 0 {*}[dict values $spare_counts]]
  set shown [format "%5.1f%% of %6d cells" $share $total]
  if {$spares} {
    set own_share [expr {100.0 * ($slvt - [count_of $spare_counts SL]) / ($total - $spares)}]
    set shown [format "%.2f%% of %d cells with %d spare cells, %.2f%% of %d without" \
      $share $total $spares $own_share [expr {$total - $spares}]]
    set share [expr {max($share, $own_share)}]
  }
  set verdict [expr {$share > $::limit ? "FAIL" : "PASS"}]
  puts [format "vt share: %-16s SLVT %s, %s: %s" $scope $shown $verdict [join $parts {, }]]
  if {$verdict eq "FAIL"} {
    lappend ::failed [format "%s %.2f%%" $scope $share]
  }
}
judge [expr {[llength $partitions] ? "own cells" : "cells"}] $counts $total $spare_counts

# Add each partition's cells once for every instance of it
set block_counts $counts
set block_total $total
set block_spares $spare_counts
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
  set spares [expr {[dict exists $level spares] ? [dict get $level spares] : {}}]
  set instances [dict get $blocks $name]
  dict unset blocks $name
  judge "partition" $flavours $cells $spares
  puts "vt share: $instances instances of $name, counted from [dict get $level database]"
  dict for {flavour count} $flavours {
    dict incr block_counts $flavour [expr {$instances * $count}]
  }
  incr block_total [expr {$instances * $cells}]
  dict for {flavour count} $spares {
    dict incr block_spares $flavour [expr {$instances * $count}]
  }
}
dict for {name count} $blocks {
  puts "vt share: $count instances of $name left out as macros"
}
if {[llength $partitions]} {
  judge "block as placed" $block_counts $block_total $block_spares
}

# Judge against the limit
if {[llength $failed]} {
  puts "vt share: FAIL, SLVT over $limit% in [join $failed {, }]"
  exit 1
}
puts "vt share: PASS, SLVT within $limit%"
