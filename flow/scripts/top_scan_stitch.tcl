# Scan chain stitch of the top level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set ::scan_lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Order the flops along a serpentine over columns of the spine, west to
# east, so that each chain stays in one stretch of it
set ::scan_band_width [expr {round(10.8 * $dbu)}]
proc serpentine_key {x y} {
  set band [expr {$x / $::scan_band_width}]
  list $band [expr {$band % 2 ? -$y : $y}]
}

proc compare_keys {a b} {
  foreach left $a right $b {
    if {$left < $right} { return -1 }
    if {$left > $right} { return 1 }
  }
  return 0
}

# Group the top's scan flops by the clock net that drives them
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend groups [$clock getName] [list [serpentine_key $x $y] $inst $x $y]
}

# Keep each clock branch together, branches in serpentine order of their centres
set branches {}
dict for {clock members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 2]
    incr sum_y [lindex $member 3]
  }
  set count [llength $members]
  set key [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend branches [list $key [lmap member [lsort -command compare_keys -index 0 $members] {lindex $member 1}]]
}
set flops {}
foreach branch [lsort -command compare_keys -index 0 $branches] {
  lappend flops {*}[lindex $branch 1]
}
set total [llength $flops]
puts "scan stitch: $total flops of the top on [dict size $groups] clock nets"

# Net of a pin, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Put a lockup latch on a chain: it takes data and is clocked by the
# branch that launched the data, and the new net from its output is returned.
# It holds the data through the low phase of that branch, so that skew
# between branches cannot break hold in shift.
set ::scan_lockups 0
proc lockup {data clock x y} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::scan_lockup_master "scan_lockup_$::scan_lockups"]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  set output [odb::dbNet_create $block "scan_lockup_${::scan_lockups}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr ::scan_lockups
  return $output
}

# Each top chain 2b+c runs from tst_scan_in[2b+c] through a sixteenth of
# the top's flops to partition b's chain 2c, on to its chain 2c+1, and out
# to tst_scan_out[2b+c], as the RTL wires the partition chains. The flops
# are cut evenly along the serpentine, west to east, so that every chain
# holds about the mean of the block's flops. Most of the top's flops lie
# in the east end, so they fill the chains of the eastern columns, and the
# flops along the spine fill those of the western ones. A chain whose flops
# lie east of its column runs there and back from its own ports and
# partition. The core clock's constraints time these runs at the test
# clock, as shift does.
set chain_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chain_flops [lrange $flops $first $last]
}

# Lockup latches stand wherever the clock branch changes: between the
# top's branches, where a chain enters the partition (on the top's branch)
# and where it leaves the partition's first chain (on the partition's clock).
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bank [$block findInst "u_bank[expr {$chain / 2}]"]
  set first_in [$bank findITerm "tst_scan_in\[[expr {2 * ($chain % 2)}]\]"]
  set first_out [$bank findITerm "tst_scan_out\[[expr {2 * ($chain % 2)}]\]"]
  set second_in [$bank findITerm "tst_scan_in\[[expr {2 * ($chain % 2) + 1}]\]"]
  set scan_in [$block findBTerm "tst_scan_in\[$chain\]"]
  if {[$first_in getNet] ne [$scan_in getNet] || [$second_in getNet] ne [$first_out getNet]} {
    error "scan stitch: chain $chain is not wired from tst_scan_in\[$chain\] through [$bank getName] as the RTL has it"
  }

  # The top's flops, from the scan input port
  set data [$scan_in getNet]
  $first_in disconnect
  set members [lindex $chain_flops $chain]
  set previous ""
  foreach inst $members {
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $clock ne [[$previous findITerm CLK] getNet]} {
      set data [lockup $data [[$previous findITerm CLK] getNet] {*}[$previous getLocation]]
      # Keep a latch between two flops of one unit in the unit's region,
      # which the placer would otherwise push out to the region's edge
      set group [$previous getGroup]
      if {$group ne "NULL" && $group eq [$inst getGroup]} {
        $group addInst [[lindex [$data getITerms] 0] getInst]
      }
    }
    [$inst findITerm SI] connect $data
    set data [pin_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    set previous $inst
  }

  # Into the partition, and from its first chain to its second. Both
  # latches join the slot band over the partition's column, so that the
  # placer keeps them at its pins: free, the entry latch went to the top's
  # flops, up to 300 um away, and its half-cycle path to the partition
  # missed setup in func, which times scan inputs at the core clock.
  set band [$block findGroup "unit_slot_[expr {$chain / 4}]"]
  lassign [$first_in getAvgXY] found pin_x pin_y
  set data [lockup $data [[$previous findITerm CLK] getNet] $pin_x $pin_y]
  if {$band ne "NULL"} { $band addInst [[lindex [$data getITerms] 0] getInst] }
  $first_in connect $data
  set data [$first_out getNet]
  $second_in disconnect
  lassign [$second_in getAvgXY] found pin_x pin_y
  set data [lockup $data [[$bank findITerm clk] getNet] $pin_x $pin_y]
  if {$band ne "NULL"} { $band addInst [[lindex [$data getITerms] 0] getInst] }
  $second_in connect $data
  set west [lindex [[lindex $members 0] getLocation] 0]
  set east $west
  foreach inst $members {
    set x [lindex [$inst getLocation] 0]
    set west [expr {min($west, $x)}]
    set east [expr {max($east, $x)}]
  }
  puts [format "scan stitch: chain %d has %d top flops from x %.1f to %.1f um and two chains of %s" $chain \
    [llength $members] [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [$bank getName]]
}
puts "scan stitch: $::scan_lockups lockup latches"
