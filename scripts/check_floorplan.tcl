# Floorplan and scan targets of a placed level

set design $::env(DESIGN_NAME)
set def_file $::env(CHECK_DEF)
puts "floorplan: $design from $def_file"

# Targets of the specification and the floorplan plan, by level
set targets {
  ifu_bank {
    utilization_pct 54 utilization_band_pct 1 halo_um 2.16
    aspect {1.00 1.10}
    chains 4 signal_layers {M2 M6} supply_layer M6
    pins {{* north}}
    macros {fakeram_256x128 logic fakeregfile_32x46 channel}
  }
  ifu_top {
    chains 16 signal_layers {M2 M7} supply_layer M9
    pins {{ftq_* west} {dec_* east} {fill_* north} {axi_* south} {tst_* south}
          {clk southwest} {clk_axi_en southwest} {rst_n southwest}}
    corner_um 5.0 aspect {1.90 2.10}
    partitions {u_bank* 8} channel_um 10.0
    macros {ifu_bank rows}
  }
}
if {![dict exists $targets $design]} {
  puts "floorplan: FAIL, no targets for $design"
  exit 1
}
set target [dict get $targets $design]

set misses 0
set items 0
proc judge {name passed detail} {
  incr ::items
  if {$passed} {
    puts "floorplan: $::design $name: PASS, $detail"
  } else {
    incr ::misses
    puts "floorplan: $::design $name: FAIL, $detail"
  }
}

# Read the kit, the macros and the placed DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Die and core as the settings give them
lassign $::env(DIE_AREA) die_llx die_lly die_urx die_ury
lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set die [$block getDieArea]
set die_match [expr {abs([um [$die xMin]] - $die_llx) < 0.001 && abs([um [$die yMin]] - $die_lly) < 0.001
  && abs([um [$die xMax]] - $die_urx) < 0.001 && abs([um [$die yMax]] - $die_ury) < 0.001}]
judge outline $die_match [format "die %.3f x %.3f um, settings %s" \
  [um [$die dx]] [um [$die dy]] $::env(DIE_AREA)]

# Die area against the specification's goal (DIE_AREA_GOAL_UM2, read from
# the level's limits by the make target), and the aspect ratio against the
# band that Floorplan and budgets derives, 1.90 to 2.10 for the top's
# "rectangle about 2:1" and at most 1.10 for the partition's "near square"
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set die_area [expr {$die_w * $die_h}]
if {![info exists ::env(DIE_AREA_GOAL_UM2)] || ![string is double -strict $::env(DIE_AREA_GOAL_UM2)]} {
  judge die_area 0 "no die area goal given (DIE_AREA_GOAL_UM2)"
} else {
  judge die_area [expr {$die_area > 0 && $die_area <= $::env(DIE_AREA_GOAL_UM2)}] \
    [format "%.0f um2 against the goal of at most %s um2" $die_area $::env(DIE_AREA_GOAL_UM2)]
}
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] aspect_min aspect_max
  if {min($die_w, $die_h) <= 0} {
    judge aspect 0 [format "no outline in the DEF (die %.3f x %.3f um)" $die_w $die_h]
  } else {
    set aspect [expr {max($die_w, $die_h) / min($die_w, $die_h)}]
    judge aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
      [format "%.3f:1 (%.3f x %.3f um) against %.2f to %.2f" $aspect $die_w $die_h $aspect_min $aspect_max]
  }
}

set rows_inside 1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMin]] < $core_llx - 0.001 || [um [$box yMin]] < $core_lly - 0.001
      || [um [$box xMax]] > $core_urx + 0.001 || [um [$box yMax]] > $core_ury + 0.001} {
    set rows_inside 0
  }
}
judge rows $rows_inside "[llength [$block getRows]] rows inside the core $::env(CORE_AREA)"

# Split the instances into macros, fill and the rest
set macros {}
set cells {}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core, as sign-off counts it,
# spare cells included
set spare_cells 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} { incr spare_cells }
}
if {[dict exists $target utilization_pct]} {
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
  set utilization [expr {100.0 * $area / $core_area}]
  set wanted [dict get $target utilization_pct]
  set band [dict get $target utilization_band_pct]
  judge utilization [expr {abs($utilization - $wanted) <= $band}] [format \
    "%.2f%% (%d cells and taps with %d spare cells, %d macros, %.1f of %.1f um2), target %s%% +-%s points" \
    $utilization [llength $cells] $spare_cells [llength $macros] $area $core_area $wanted $band]
}

# Keep-outs: no cell within the rows' halo around a macro
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
if {[dict exists $target halo_um]} {
  set wanted [dict get $target halo_um]
  judge halo_setting [expr {abs($halo_x - $wanted) < 0.001 && abs($halo_y - $wanted) < 0.001}] \
    "rows halo $halo_x x $halo_y um, target $wanted um"
}
# The rows kept at the southwest corner for the clock entry are meant to
# lie in the margin beside the first partition: leave their cells out
set corner_rows {}
foreach row [$block getRows] {
  if {[string match *_corner [$row getName]]} {
    lappend corner_rows [$row getBBox]
  }
}
set intruders {}
set in_corner 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - round($halo_x * $dbu)}]
  set bottom [expr {[$box yMin] - round($halo_y * $dbu)}]
  set right [expr {[$box xMax] + round($halo_x * $dbu)}]
  set top [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
      set kept 0
      foreach row $corner_rows {
        if {[$cell xMin] >= [$row xMin] && [$cell xMax] <= [$row xMax] && [$cell yMin] >= [$row yMin] && [$cell yMax] <= [$row yMax]} {
          set kept 1
        }
      }
      if {$kept} {
        incr in_corner
      } else {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
}
judge keepouts [expr {[llength $intruders] == 0}] [format "cells within %.2f x %.2f um of %d macros: %d (and %d on the clock entry's corner rows)%s" \
  $halo_x $halo_y [llength $macros] [llength $intruders] $in_corner \
  [expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]]

# Channels between partitions: the gap from each partition to its east
# neighbour in the same row, from the placed instances and their outline.
# The spine between the rows is the top's own region, not a channel.
if {[dict exists $target channel_um]} {
  lassign [dict get $target partitions] pattern wanted
  set limit [dict get $target channel_um]
  set partitions {}
  set unplaced {}
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} continue
    lappend partitions $inst
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  set channels {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set nearest ""
    foreach other $partitions {
      set near [$other getBBox]
      if {$other eq $inst || [$near xMin] + [$near xMax] <= [$box xMin] + [$box xMax]} continue
      if {[$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} continue
      set gap [expr {[$near xMin] - [$box xMax]}]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap [$other getName]]
      }
    }
    if {$nearest ne ""} {
      lassign $nearest gap neighbour
      lappend channels [list [um $gap] [$inst getName] $neighbour]
      puts [format "floorplan: %s   channel %s to %s: %.3f um" $design [$inst getName] $neighbour [um $gap]]
    }
  }
  if {[llength $channels] == 0} {
    judge channels 0 "[llength $partitions] partitions $pattern found, $wanted wanted, no channel between them"
  } else {
    lassign [lindex [lsort -real -index 0 -decreasing $channels] 0] widest west east
    judge channels [expr {[llength $partitions] == $wanted && [llength $unplaced] == 0 && $widest <= $limit + 0.0005}] \
      [format "widest %.3f um (%s to %s) of %d channels between %d of %d partitions%s, limit %.1f um" \
        $widest $west $east [llength $channels] [llength $partitions] $wanted \
        [expr {[llength $unplaced] ? ", unplaced: $unplaced" : ""}] $limit]
  }
}

# Pins on their planned edges
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  list $edges [um $x] [um $y]
}
set corner_um [expr {[dict exists $target corner_um] ? [dict get $target corner_um] : 0}]
set checked {}
foreach rule [dict get $target pins] {
  lassign $rule pattern side
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name] || $name in $checked} continue
    lappend checked $name
    incr count
    lassign [pin_edge $bterm] edges x y
    if {$side eq "southwest"} {
      set good [expr {"south" in $edges && $x <= $corner_um}]
    } else {
      set good [expr {$side in $edges}]
    }
    if {!$good} {
      lappend wrong [format "%s at (%.3f, %.3f)" $name $x $y]
    }
  }
  set where [expr {$side eq "southwest" ? "the south edge within $corner_um um of the southwest corner" : "the $side edge"}]
  judge "pins $pattern" [expr {$count > 0 && [llength $wrong] == 0}] \
    [format "%d of %d on %s%s" [expr {$count - [llength $wrong]}] $count $where \
      [expr {[llength $wrong] ? "; off it: [lrange $wrong 0 4]" : ""}]]
}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $checked} {
    lappend unplanned [$bterm getName]
  }
}
judge "pins without a plan" [expr {[llength $unplanned] == 0}] \
  "[llength $unplanned] signal pins[expr {[llength $unplanned] ? ": [lrange $unplanned 0 4]" : ""}]"

# Side of a macro that holds its signal pins, as placed
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}

# Free space in front of a macro's pin edge, up to the next macro or the core edge
proc clearance {inst side macros core} {
  set box [$inst getBBox]
  switch $side {
    west  { set free [expr {[$box xMin] - [$core xMin]}] }
    east  { set free [expr {[$core xMax] - [$box xMax]}] }
    south { set free [expr {[$box yMin] - [$core yMin]}] }
    north { set free [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    set overlap_y [expr {[$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}]
    set overlap_x [expr {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]}]
    if {$side eq "west" && $overlap_y && [$near xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$near xMax])}]
    } elseif {$side eq "east" && $overlap_y && [$near xMin] >= [$box xMax]} {
      set free [expr {min($free, [$near xMin] - [$box xMax])}]
    } elseif {$side eq "south" && $overlap_x && [$near yMax] <= [$box yMin]} {
      set free [expr {min($free, [$box yMin] - [$near yMax])}]
    } elseif {$side eq "north" && $overlap_x && [$near yMin] >= [$box yMax]} {
      set free [expr {min($free, [$near yMin] - [$box yMax])}]
    }
  }
  um $free
}

# Macro orientation: data RAM pins toward the logic between the RAMs, each
# slot register file's pins toward a channel of two halos, and at the top
# the north row mirrored (MX) and the south row as drawn (R0)
set core [odb::Rect]
$core init [expr {round($core_llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
  [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]
set core_x [expr {($core_llx + $core_urx) / 2}]
set core_y [expr {($core_lly + $core_ury) / 2}]
foreach {master rule} [dict get $target macros] {
  set found 0
  set wrong {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    incr found
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [pin_side $inst]
    set orientation [$inst getOrient]
    switch $rule {
      logic {
        set toward [dict get {west {-1 0} east {1 0} south {0 -1} north {0 1}} $side]
        set good [expr {[lindex $toward 0] * ($core_x - $x) + [lindex $toward 1] * ($core_y - $y) > 0}]
      }
      channel {
        set free [clearance $inst $side $macros $core]
        set good [expr {$free >= 2 * $halo_x - 0.001}]
        set side "$side, [format %.3f $free] um free"
      }
      rows {
        set want [expr {$y > $core_y ? "MX" : "R0"}]
        set good [expr {$orientation eq $want}]
      }
    }
    puts "floorplan: $design   [$inst getName] $orientation, pins $side"
    if {!$good} {
      lappend wrong "[$inst getName] ($orientation, pins $side)"
    }
  }
  set wanted [dict get {logic "pins toward the core centre" channel "pins toward a channel of two halos"
    rows "MX in the north row, R0 in the south row"} $rule]
  judge "orientation $master" [expr {$found > 0 && [llength $wrong] == 0}] \
    "[expr {$found - [llength $wrong]}] of $found with $wanted[expr {[llength $wrong] ? "; not: $wrong" : ""}]"
}

# Next elements of a scan chain from a net: scan inputs of flops, lockup
# latches, partition scan inputs and scan output ports, through buffers.
# Placement repair puts up to a few tens of repeaters on a chain's run from
# its scan input port to the top's flops of the east end.
proc scan_hops {net depth} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match tst_scan_out* [$bterm getName]]} {
      lappend hops [list port $bterm]
    }
  }
  if {$depth > 48} { return $hops }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend hops [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend hops [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match tst_scan_in* $pin]} {
      lappend hops [list partition $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend hops {*}[scan_hops [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $hops
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  $iterm getNet
}

# Scan chains: each from tst_scan_in[k] to tst_scan_out[k], unbroken and
# unforked, and every scan flop on exactly one of them
set chain_count [dict get $target chains]
set on_chain {}
set broken {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "tst_scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend broken "chain $chain has no scan input"
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set latches 0
  set partitions 0
  set result ""
  while {$result eq ""} {
    set hops [scan_hops $net 0]
    if {[llength $hops] != 1} {
      set result [expr {[llength $hops] ? "forks into [llength $hops] after $flops flops" : "stops after $flops flops"}]
      break
    }
    lassign [lindex $hops 0] kind item
    switch $kind {
      port {
        set name [$item getName]
        set result [expr {$name eq "tst_scan_out\[$chain\]" ? "complete" : "ends at $name"}]
      }
      flop {
        if {[dict exists $on_chain [$item getName]]} {
          set result "meets [$item getName] again"
          break
        }
        dict set on_chain [$item getName] $chain
        incr flops
        set net [output_net $item QN]
      }
      latch {
        incr latches
        set net [output_net $item Q]
      }
      partition {
        incr partitions
        set out_pin [string map {tst_scan_in tst_scan_out} [[$item getMTerm] getName]]
        set net [output_net [$item getInst] $out_pin]
      }
    }
    if {$result eq "" && $net eq "NULL"} {
      set result "stops at an open output after $flops flops"
    }
  }
  puts "floorplan: $design   chain $chain: $flops flops, $latches lockup latches, $partitions partition chains, $result"
  lappend lengths $flops
  if {$result ne "complete"} {
    lappend broken "chain $chain $result"
  }
}
# Spare flops (spare_*) stay off the chains by design: they are counted
# and named apart, and one found on a chain fails
set scan_flops 0
set off_chain {}
set spare_flops {}
set spares_on_chain {}
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend spares_on_chain [$inst getName]
    }
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
set extra 0
while {[$block findBTerm "tst_scan_in\[[expr {$chain_count + $extra}]\]"] ne "NULL"} {
  incr extra
}
set empty [llength [lsearch -all -exact $lengths 0]]
judge "scan chains" [expr {[llength $broken] == 0 && $extra == 0 && $empty == 0}] \
  "[expr {$chain_count - [llength $broken]}] of $chain_count complete[expr {$extra ? ", $extra more scan inputs" : ""}][expr {$empty ? ", $empty with no flop" : ""}], flops [lsort -integer $lengths][expr {[llength $broken] ? "; $broken" : ""}]"
if {[llength $spare_flops]} {
  puts "floorplan: $design   spare flops: [lsort $spare_flops]"
}
set spare_note "[llength $spare_flops] spare flops left out"
if {[llength $spares_on_chain]} {
  append spare_note ", [llength $spares_on_chain] of them on a chain: [lrange $spares_on_chain 0 4]"
}
judge "scan flops on a chain" [expr {[llength $off_chain] == 0 && $scan_flops > 0 && [llength $spares_on_chain] == 0}] \
  "[expr {$scan_flops - [llength $off_chain]}] of $scan_flops[expr {[llength $off_chain] ? ", off: [lrange $off_chain 0 4]" : ""}]; $spare_note"

# Routing layers: the settings and the pins within the signal layers, and
# the supply grid up to its top layer and no higher. A placed database has
# no signal wires, so the wires' layers are judged by sign-off's routing
# check on the routed layout (top_layer in the limits).
lassign [dict get $target signal_layers] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
judge "routing layer settings" [expr {$::env(MIN_ROUTING_LAYER) eq $lowest && $::env(MAX_ROUTING_LAYER) eq $highest}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target $lowest to $highest"

set outside {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict incr pin_layers [$layer getName]
      set level [$layer getRoutingLevel]
      if {$level < $lowest_level || $level > $highest_level} {
        lappend outside "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
judge "pin layers" [expr {[llength $outside] == 0 && [dict size $pin_layers] > 0}] \
  "[lsort -stride 2 -index 0 $pin_layers][expr {[llength $outside] ? "; outside $lowest to $highest: [lrange $outside 0 4]" : ""}]"

set supply_target [dict get $target supply_layer]
set supply_levels {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > 0} {
        dict set supply_levels [$layer getRoutingLevel] [$layer getName]
      }
    }
  }
}
if {[dict size $supply_levels]} {
  set top_level [lindex [lsort -integer [dict keys $supply_levels]] end]
  set top_supply [dict get $supply_levels $top_level]
} else {
  set top_supply none
}
judge "supply layers" [expr {$top_supply eq $supply_target}] \
  "[lsort [dict values $supply_levels]], top $top_supply, target $supply_target"

puts "floorplan: $design $items items, [expr {$items - $misses}] passed, $misses failed"
exit [expr {$misses ? 1 : 0}]
