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

# Add the partitions' flops, once for each instance, from the counts that
# their own run wrote (GATED_PARTITIONS: master and counts file)
if {[info exists ::env(GATED_COUNTS)]} {
  set file [open $::env(GATED_COUNTS) w]
  puts $file "$gated $flops"
  close $file
}
if {[info exists ::env(GATED_PARTITIONS)]} {
  lassign $::env(GATED_PARTITIONS) partition counts
  if {[catch {open $counts} file]} {
    puts "gated flops: FAIL, $counts cannot be read"
    exit 1
  }
  lassign [read $file] partition_gated partition_flops
  close $file
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} { incr copies }
  }
  if {$copies == 0 || ![string is integer -strict $partition_flops]} {
    puts "gated flops: FAIL, no instance of $partition or no counts in $counts"
    exit 1
  }
  incr gated [expr {$copies * $partition_gated}]
  incr flops [expr {$copies * $partition_flops}]
  set share [expr {100.0 * $gated / $flops}]
  puts [format "gated flops: block with %d partitions, %d of %d flops, %.1f%%" $copies $gated $flops $share]
}

# Judge against the limit
if {$share < $limit} {
  puts [format "gated flops: FAIL, %.1f%% under %s%%" $share $limit]
  exit 1
}
puts [format "gated flops: PASS, %.1f%% at least %s%%" $share $limit]
