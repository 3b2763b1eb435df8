# Spare cells and metal revision cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The cluster's cells, as name, master and the tie net of its inputs.
# A late fix takes inverters and buffers of two strengths, NAND2 and NOR2
# in pairs, AOI21 and OAI21, AO22 as a mux, XOR2 and one scan flop.
set spare_mix {
  inv1_0  INVx1_ASAP7_75t_R   0
  inv1_1  INVx1_ASAP7_75t_R   0
  inv4    INVx4_ASAP7_75t_R   0
  buf2    BUFx2_ASAP7_75t_R   0
  buf4    BUFx4_ASAP7_75t_R   0
  nand2_0 NAND2x1_ASAP7_75t_R 0
  nand2_1 NAND2x1_ASAP7_75t_R 0
  nor2_0  NOR2x1_ASAP7_75t_R  1
  nor2_1  NOR2x1_ASAP7_75t_R  1
  aoi21   AOI21x1_ASAP7_75t_R 1
  oai21   OAI21x1_ASAP7_75t_R 1
  ao22    AO22x1_ASAP7_75t_R  1
  xor2    XOR2x1_ASAP7_75t_R  1
  sdfh    SDFHx1_ASAP7_75t_R  0
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Placement rows and the cells in each, as intervals
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
}
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend taken($row) [list [$box xMin] [$box xMax]]
    }
  }
}

# Put a cell of the given width in the free sites nearest a point, and
# return the row and x found
proc free_place {width x y} {
  upvar rows rows taken taken
  set best ""
  set best_cost inf
  foreach entry [lsort -real -index 0 [lmap entry $rows {
      lassign $entry row x0 y0 x1 y1
      list [expr {abs(($y0 + $y1) / 2.0 - $y)}] $entry
    }]] {
    lassign $entry row_distance row_entry
    if {$row_distance >= $best_cost} break
    lassign $row_entry row x0 y0 x1 y1 site
    set free_from $x0
    set intervals [lsort -integer -index 0 [expr {[info exists taken($row)] ? $taken($row) : {}}]]
    lappend intervals [list $x1 $x1]
    foreach interval $intervals {
      lassign $interval busy_from busy_to
      set low $free_from
      set high [expr {min($busy_from, $x1) - $width}]
      if {$high >= $low} {
        set want [expr {min(max(round($x - $width / 2.0), $low), $high)}]
        set snapped [expr {$x0 + (($want - $x0 + $site - 1) / $site) * $site}]
        if {$snapped > $high} { set snapped [expr {$x0 + (($want - $x0) / $site) * $site}] }
        if {$snapped >= $low && $snapped <= $high} {
          set cost [expr {$row_distance + abs($snapped + $width / 2.0 - $x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row $snapped $y0]
          }
        }
      }
      set free_from [expr {max($free_from, $busy_to)}]
    }
  }
  if {$best eq ""} { error "spares: no free sites near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um" }
  lassign $best row found_x found_y
  lappend taken($row) [list $found_x [expr {$found_x + $width}]]
  return $best
}

proc place_fixed {inst row x y} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Register places of this level, the partitions' left out
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set cluster_count $::env(SPARE_CLUSTERS)
puts "spares: $cluster_count clusters over [llength $registers] registers"

# Cluster centres: the farthest register from those chosen, from the
# register nearest the middle, then ten rounds of moving each centre to the
# mean of its registers
proc nearest {centres x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  list $best $best_distance
}
set sum_x 0.0
set sum_y 0.0
foreach register $registers {
  lassign $register x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set middle [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
set centres [list [lindex $registers [lindex [nearest $registers {*}$middle] 0]]]
set gaps [lmap register $registers {lindex [nearest $centres {*}$register] 1}]
while {[llength $centres] < $cluster_count} {
  set far 0
  set far_distance -1
  set position 0
  foreach gap $gaps {
    if {$gap > $far_distance} {
      set far_distance $gap
      set far $position
    }
    incr position
  }
  set centre [lindex $registers $far]
  lappend centres $centre
  lassign $centre cx cy
  set gaps [lmap register $registers gap $gaps {
    lassign $register x y
    expr {min($gap, abs($cx - $x) + abs($cy - $y))}
  }]
}
for {set round 0} {$round < 10} {incr round} {
  array unset sums
  foreach register $registers {
    lassign $register x y
    set index [lindex [nearest $centres $x $y] 0]
    if {![info exists sums($index)]} { set sums($index) {0.0 0.0 0} }
    lassign $sums($index) total_x total_y count
    set sums($index) [list [expr {$total_x + $x}] [expr {$total_y + $y}] [expr {$count + 1}]]
  }
  set moved {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    if {[info exists sums($index)]} {
      lassign $sums($index) total_x total_y count
      lappend moved [list [expr {$total_x / $count}] [expr {$total_y / $count}]]
    } else {
      lappend moved [lindex $centres $index]
    }
  }
  set centres $moved
}

# Group cells that land in a placement region, so that legalization keeps them there
proc region_group {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# Create, tie and place each cluster
set record {}
set spare_insts {}
set spare_nets {}
set index 0
foreach centre [lsort -real -index 0 $centres] {
  lassign $centre cx cy
  set prefix [format "spare_%02d" $index]
  lappend record [format "cluster %d %d %d" $index [expr {round($cx)}] [expr {round($cy)}]]
  set ties {}
  foreach tie {0 1} {
    set inst [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
    set net [odb::dbNet_create $block ${prefix}_low_$tie]
    [$inst findITerm L] connect $net
    lassign [free_place [$tie_master getWidth] $cx $cy] row x y
    place_fixed $inst $row $x $y
    lappend ties $net
    lappend spare_insts $inst
    lappend spare_nets $net
  }
  foreach {kind master_name tie} $spare_mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect [lindex $ties $tie]
      }
    }
    lassign [free_place [$master getWidth] $cx $cy] row x y
    place_fixed $inst $row $x $y
    lappend spare_insts $inst
  }
  incr index
}

# Revision cells: each bit's tie-high and tie-low side by side, beside the
# read logic that the bit feeds
set revision_insts {}
set revision_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.g_rev\\?\[(\d)\\?\]\.u_rev_(hi|lo)$} [$inst getName] -> bit side]} {
    dict set revision_cells $bit $side $inst
  }
}
foreach bit [lsort -integer [dict keys $revision_cells]] {
  if {[dict size [dict get $revision_cells $bit]] != 2} { error "spares: revision bit $bit lacks a tie cell" }
  set high [dict get $revision_cells $bit hi]
  set low [dict get $revision_cells $bit lo]
  set loads 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[[$low findITerm L] getNet] getITerms] {
    if {[$iterm getInst] eq $low} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {!$loads} { error "spares: revision bit $bit drives nothing" }
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  lassign [free_place $width [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]] row x y
  place_fixed $high $row $x $y
  place_fixed $low $row [expr {$x + [[$high getMaster] getWidth]}] $y
  lappend revision_insts $high $low
}
set revision_bits [expr {[info exists ::env(SPARE_REVISION_BITS)] ? $::env(SPARE_REVISION_BITS) : 0}]
if {[llength $revision_insts] != 2 * $revision_bits} {
  error "spares: found [llength $revision_insts] revision cells, expected [expr {2 * $revision_bits}]"
}

# Join placement regions, supplies and the repair's list of untouchables
foreach inst [concat $spare_insts $revision_insts] {
  set box [$inst getBBox]
  set group [region_group $block [$box xMin] [$box yMin]]
  if {$group ne ""} { $group addInst $inst }
}
global_connect
foreach inst [concat $spare_insts $revision_insts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
foreach inst $revision_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
check_placement -verbose

# Record what was placed, for the check that repair left it alone
foreach inst [concat $spare_insts $revision_insts] {
  lassign [$inst getLocation] x y
  lappend record [format "cell %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y \
    [$inst getOrient] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    lappend record [format "pin %s %s %s" [$inst getName] [[$iterm getMTerm] getName] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
}
set area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set channel [open $::env(RESULTS_DIR)/spares.txt w]
puts $channel [join $record \n]
close $channel
puts [format "spares: %d cells in %d clusters, %.1f um2, %d revision cells" \
  [llength $spare_insts] $cluster_count $area [llength $revision_insts]]
