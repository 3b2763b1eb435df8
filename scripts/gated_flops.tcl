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

# Spare flops (spare_*) have their clock tied off: they are counted apart
# and join the judged figure as ungated flops
set flops 0
set gated 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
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

# Share with the spares counted as ungated flops, and without them; the
# lower one is judged
proc shares {scope gated flops spares} {
  set own [expr {100.0 * $gated / $flops}]
  set counted [expr {100.0 * $gated / ($flops + $spares)}]
  if {$spares} {
    puts [format "gated flops: %s%d of %d flops behind clock gates, %.2f%%; with %d spare flops as ungated, %d of %d, %.2f%%" \
      $scope $gated $flops $own $spares $gated [expr {$flops + $spares}] $counted]
  } else {
    puts [format "gated flops: %s%d of %d flops behind clock gates, %.1f%%, no spare flops" $scope $gated $flops $own]
  }
  expr {min($own, $counted)}
}
set share [shares "" $gated $flops $spares]

# Add the partitions' flops, once for each instance, from the counts that
# their own run wrote (GATED_PARTITIONS: master and counts file)
if {[info exists ::env(GATED_COUNTS)]} {
  set file [open $::env(GATED_COUNTS) w]
  puts $file "$gated $flops $spares"
  close $file
}
if {[info exists ::env(GATED_PARTITIONS)]} {
  lassign $::env(GATED_PARTITIONS) partition counts
  if {[catch {open $counts} file]} {
    puts "gated flops: FAIL, $counts cannot be read"
    exit 1
  }
  lassign [read $file] partition_gated partition_flops partition_spares
  close $file
  if {$partition_spares eq ""} {
    set partition_spares 0
  }
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} { incr copies }
  }
  if {$copies == 0 || ![string is integer -strict $partition_flops] || ![string is integer -strict $partition_spares]} {
    puts "gated flops: FAIL, no instance of $partition or no counts in $counts"
    exit 1
  }
  incr gated [expr {$copies * $partition_gated}]
  incr flops [expr {$copies * $partition_flops}]
  incr spares [expr {$copies * $partition_spares}]
  set share [shares "block with $copies partitions, " $gated $flops $spares]
}

# Judge against the limit
if {$share < $limit} {
  puts [format "gated flops: FAIL, %.1f%% under %s%%" $share $limit]
  exit 1
}
puts [format "gated flops: PASS, %.1f%% at least %s%%" $share $limit]
