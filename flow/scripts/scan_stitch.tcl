# Scan chain stitch of the bank partition

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set ::scan_band_height [expr {round(5.4 * $dbu)}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Order the flops along a serpentine over bands of the core, so that each chain stays in one area
proc serpentine_key {x y} {
  set band [expr {$y / $::scan_band_height}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

proc compare_keys {a b} {
  foreach left $a right $b {
    if {$left < $right} { return -1 }
    if {$left > $right} { return 1 }
  }
  return 0
}

# Group the scan flops by the clock net that drives them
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
puts "scan stitch: $total flops on [dict size $groups] clock nets"

# Net of a pin, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the constant driver of a scan output, with the tie cell behind it once that drives nothing
proc release_output {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      error "scan stitch: [$bterm getName] is driven by [$inst getName] ($master)"
    }
    set upstream {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend upstream [$input getNet] }
    }
    odb::dbInst_destroy $inst
    foreach feed $upstream {
      set loads [llength [$feed getBTerms]]
      foreach load [$feed getITerms] {
        if {[$load isInputSignal]} { incr loads }
      }
      if {$loads} continue
      foreach driver [$feed getITerms] { odb::dbInst_destroy [$driver getInst] }
      odb::dbNet_destroy $feed
    }
  }
  return $net
}

# Stitch each chain from its scan input to its scan output, with a
# lockup latch wherever the chain passes from one clock branch to another.
# The latch holds the data through the low phase of the branch that
# launched it, so skew between branches cannot break hold in shift.
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set scan_in [$block findBTerm "tst_scan_in\[$chain\]"]
  set data [$scan_in getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "tst_scan_in\[$chain\]"]
    $scan_in connect $data
  }
  set previous ""
  foreach inst [lrange $flops $first $last] {
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $clock ne [[$previous findITerm CLK] getNet]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $data
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $data
    set data [pin_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    set previous $inst
  }
  set scan_out [$block findBTerm "tst_scan_out\[$chain\]"]
  set old [release_output $scan_out]
  $scan_out connect $data
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  puts "scan stitch: chain $chain has [expr {$last - $first + 1}] flops"
}
puts "scan stitch: $lockups lockup latches"
