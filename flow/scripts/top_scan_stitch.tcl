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

# Each top chain 2b+c runs from tst_scan_in[2b+c] through a quarter of the
# top's flops of its column to partition b's chain 2c, on to its chain
# 2c+1, and out to tst_scan_out[2b+c], as the RTL wires the partition
# chains. A flop belongs to the column whose centre is nearest, so the west
# end's flops go to column 0 and the east end's to column 3. Cut evenly
# west to east over the whole block, as before release 1.3, the chains of
# columns 1 and 2 took flops of the east end and ran 300 um back to their
# partitions, 108 ps short of the flow's setup target in shift.
set column_centres {}
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst "u_bank[expr {2 * $column}]"] getBBox]
  lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set column_flops {0 {} 1 {} 2 {} 3 {}}
foreach inst $flops {
  set x [lindex [$inst getLocation] 0]
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_centres $column]) < abs($x - [lindex $column_centres $best])} { set best $column }
  }
  dict lappend column_flops $best $inst
}
puts "scan stitch: top flops by column [join [lmap {column members} $column_flops {format %d:%d $column [llength $members]}] {, }]"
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
  set members [dict get $column_flops [expr {$chain / 4}]]
  set count [llength $members]
  set first [expr {($chain % 4) * $count / 4}]
  set last [expr {($chain % 4 + 1) * $count / 4 - 1}]
  set previous ""
  foreach inst [lrange $members $first $last] {
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $clock ne [[$previous findITerm CLK] getNet]} {
      set data [lockup $data [[$previous findITerm CLK] getNet] {*}[$previous getLocation]]
    }
    [$inst findITerm SI] connect $data
    set data [pin_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    set previous $inst
  }

  # Into the partition, and from its first chain to its second
  lassign [$first_in getAvgXY] found pin_x pin_y
  set data [lockup $data [[$previous findITerm CLK] getNet] $pin_x $pin_y]
  $first_in connect $data
  set data [$first_out getNet]
  $second_in disconnect
  lassign [$second_in getAvgXY] found pin_x pin_y
  set data [lockup $data [[$bank findITerm clk] getNet] $pin_x $pin_y]
  $second_in connect $data
  puts "scan stitch: chain $chain has [expr {$last - $first + 1}] top flops and two chains of [$bank getName]"
}
puts "scan stitch: $::scan_lockups lockup latches"
