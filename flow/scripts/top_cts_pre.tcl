# Clock tree preparation of the top level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M6, where the trunk and the spine tree run
set_wire_rc -clock -layer M6

# Keep the tree builder to the smaller clock gates. Free to size them by
# load, it made most register gates ICGx5p33DC or ICGx6p67DC, whose clock
# pins loaded the leaf buffers with up to 52 fF and saw 90 ps of slew at TT.
set_dont_use {ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67DC*}

# No placement region is left by now (they are released after global
# placement); destroy any, since the cells of the tree and of repair join
# no group, and the legalizer would keep them out of it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Find the partitions, their clock pins and the spine between the rows
set banks {}
set spine_bottom -inf
set spine_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifu_bank"} continue
  regexp {^u_bank(\d)$} [$inst getName] -> index
  dict set banks $index $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lassign [[[dict get $banks [expr {2 * $column}]] findITerm clk] getAvgXY] found x y
  lappend column_x $x
}
puts "clock tree: spine [ord::dbu_to_microns $spine_bottom] to [ord::dbu_to_microns $spine_top] um,\
  partition clock pins at x = [lmap x $column_x {ord::dbu_to_microns $x}] um"

# Rows next to the spine's edges, where the partition gates stand
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lowest_row inf
set highest_row -inf
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set lowest_row [expr {min($lowest_row, [$box yMin])}]
    set highest_row [expr {max($highest_row, [$box yMin])}]
  }
}

# Place one cell, snapped to a row below the point
proc place_at {inst x y} {
  set master [$inst getMaster]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set x [expr {$x - [$master getWidth] / 2}]
  set x [expr {$x - $x % [$site getWidth]}]
  set y [expr {$y - $y % [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Make a buffer of the tree, driven by net input, and return its output net
proc tree_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  lappend ::top_tree_cells $inst
  return $output
}

# Find the test clock mux, whose output is the root of the core clock
set clock_port_net [[$block findBTerm clk] getNet]
set mux ""
foreach iterm [$clock_port_net getITerms] {
  set mux [$iterm getInst]
}
set root [[$mux findITerm Y] getNet]
set mux_cells [list $mux]
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend mux_cells [$other getInst] }
    }
  }
}
puts "clock tree: test clock mux [lmap inst $mux_cells {$inst getName}], root net [$root getName]"

# Put the mux in the corner rows beside the clock pins (the lowest row of
# the west end, its west piece)
set corner_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $spine_bottom} continue
  if {$corner_row eq "" || [$box yMin] < [[$corner_row getBBox] yMin]
      || ([$box yMin] == [[$corner_row getBBox] yMin] && [$box xMin] < [[$corner_row getBBox] xMin])} {
    set corner_row $row
  }
}
if {$corner_row eq ""} {
  error "clock tree: no rows at the southwest corner for the clock's entry"
}
set corner_box [$corner_row getBBox]
set corner_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_bottom && [$box xMin] == [$corner_box xMin]} { lappend corner_rows $row }
}
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set corner_x [expr {max([$pin_box xMin], [$corner_box xMin] + 4 * $row_height)}]
set corner_y [$corner_box yMin]
$mux swapMaster [$db findMaster [regsub {_(R|L)$} [[$mux getMaster] getName] {_SL}]]
place_at $mux $corner_x $corner_y
foreach inst [lrange $mux_cells 1 end] {
  place_at $inst $corner_x [expr {$corner_y + $row_height}]
}

# Buffer both clock ports beside their pins, as every other port is
set port_nets {}
foreach port {clk tst_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set buffer [insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {$corner_y + $row_height}]]] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port]
  lappend mux_cells [$block findInst [get_full_name $buffer]]
  lappend port_nets $port clknet_port_$port
}

# Gather the sinks of the root: the partition gates, and the rest of the top
set ::top_tree_cells {}
set bank_gates {}
set register_sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {u_bank_gate(\d)\.} [$inst getName] -> index]} {
    dict set bank_gates $index $inst
  } else {
    lappend register_sinks $iterm
  }
}
if {[dict size $bank_gates] != 8} {
  error "clock tree: found [dict size $bank_gates] partition gates on [$root getName], expected 8"
}
puts "clock tree: 8 partition gates and [llength $register_sinks] other sinks on the root"

# Trunk from the mux to the middle of the spine: a buffer beside the mux,
# one up the west margin at the spine's west end, then east along the
# spine's middle, a buffer every 100 um or so. These cells, with the clock
# port's buffer, the mux, the half buffers and the register roots, are SLVT
# and move every arrival alike. In LVT the cells took 313 of the 386 ps to
# the partitions' clock pins at SS, and the wires on M6 and M7 only 74 ps.
set trunk_master BUFx16f_ASAP7_75t_SL
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set net [tree_buffer trunk_corner $trunk_master $root [expr {$corner_x + 6 * $row_height}] [expr {$corner_y + 2 * $row_height}]]
set west_x [expr {[$core xMin] + 4 * $row_height}]
set net [tree_buffer trunk_west $trunk_master $net $west_x $spine_middle]
set trunk_stages [expr {max(1, round(($centre_x - $west_x) / (100.0 * $dbu)))}]
for {set stage 1} {$stage < $trunk_stages} {incr stage} {
  set x [expr {$west_x + ($centre_x - $west_x) * $stage / $trunk_stages}]
  set net [tree_buffer trunk_$stage $trunk_master $net $x $spine_middle]
}
set centre_net [tree_buffer spine_centre BUFx24_ASAP7_75t_SL $net $centre_x $spine_middle]
puts [format "clock tree: trunk of %d buffers to the spine's centre at x = %.3f um" \
  [expr {$trunk_stages + 2}] [expr {double($centre_x) / $dbu}]]

# Balanced tree along the spine: a buffer at the middle of each half
# drives the partition gates of its two columns
set half_x {}
foreach half {west east} columns {{0 1} {2 3}} {
  set x [expr {([lindex $column_x [lindex $columns 0]] + [lindex $column_x [lindex $columns 1]]) / 2}]
  lappend half_x $x
  set half_net [tree_buffer spine_$half $trunk_master $centre_net $x $spine_middle]
  foreach column $columns {
    dict set column_nets $column $half_net
  }
}

# Partition gates at the end of each branch, beside the partition's clock pin
set gate_master [$db findMaster $::env(TOP_BANK_GATE)]
dict for {index gate} $bank_gates {
  set column [expr {$index / 2}]
  set y [expr {$index % 2 ? $lowest_row : $highest_row}]
  $gate swapMaster $gate_master
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [dict get $column_nets $column]
  place_at $gate [lindex $column_x $column] $y
  lappend ::top_tree_cells $gate
  # Give the partition's clock pin the gate's output alone, and move the
  # chains' lockup latches on that clock behind a buffer beside the gate.
  # Left to the tree builder, the pin hung behind a BUFx4 of its own, 32 ps
  # at SS on the partitions' side alone. With the latches on the gate's
  # output as well, the gate drove them up to 46 um away and the pins spread
  # over 49 ps.
  set gate_net [[$gate findITerm GCLK] getNet]
  set latch_net [tree_buffer bank_latches_$index BUFx4_ASAP7_75t_L $gate_net \
    [lindex $column_x $column] [expr {$y + ($index % 2 ? 2 : -2) * $row_height}]]
  set moved 0
  foreach iterm [$gate_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] eq "clkbuf_bank_latches_$index"
        || [[$inst getMaster] getName] eq "ifu_bank"} continue
    $iterm disconnect
    $iterm connect $latch_net
    incr moved
  }
  puts "clock tree: [$gate getName] drives u_bank$index/clk, $moved other sinks behind clkbuf_bank_latches_$index"
  # A delay buffer ahead of the gate (TOP_BANK_GATE_DELAY, or none) holds
  # the partitions' registers level with the top's
  if {$::env(TOP_BANK_GATE_DELAY) ne "none"} {
    set delay_net [tree_buffer bank_delay_$index $::env(TOP_BANK_GATE_DELAY) [dict get $column_nets $column] \
      [lindex $column_x $column] [expr {$y + ($index % 2 ? 1 : -1) * $row_height}]]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $delay_net
  }
}

# Register roots: one in each half of the spine, fed from the centre by a
# buffer of their own beside the half's buffer. Tapped from the centre, the
# top's registers came 31 ps ahead of the partitions' at SS, and from the
# half's buffer, which drives the long branches to four partition gates,
# 20 ps behind them. Either way the port budgets, which count from the
# mean arrival over both, lost that much.
set register_feed_master $::env(TOP_REGISTER_FEED)
set half_sinks {}
foreach iterm $register_sinks {
  lassign [$iterm getAvgXY] found x y
  dict lappend half_sinks [expr {$x < $centre_x ? 0 : 1}] $iterm
}
set register_nets {}
foreach half [lsort -integer [dict keys $half_sinks]] {
  set name [lindex {west east} $half]
  if {$register_feed_master eq "none"} {
    set feed $centre_net
  } else {
    set feed [tree_buffer registers_${name}_feed $register_feed_master $centre_net [lindex $half_x $half] \
      [expr {$spine_middle - 2 * $row_height}]]
  }
  set net [tree_buffer registers_$name $trunk_master $feed [lindex $half_x $half] \
    [expr {$spine_middle + 2 * $row_height}]]
  foreach iterm [dict get $half_sinks $half] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend register_nets $net
  puts "clock tree: [$net getName] takes [llength [dict get $half_sinks $half]] sinks"
}

# Hold the clock's entry cells in the corner rows. Repair buffers of the
# south edge's ports fill these rows, and the legalizer once moved the port
# buffer and the first trunk buffer 99 um north into the spine, which put
# 70 ps of wire on the clock's first net. Each cell keeps its point, moved
# east past any entry cell it would overlap, and the rest make room.
set entry_cells [concat $mux_cells [list [$block findInst clkbuf_trunk_corner]]]
set held {}
foreach inst $entry_cells {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set row_found ""
  foreach row $corner_rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $y && ($row_found eq "" || [$row_box yMin] > [[$row_found getBBox] yMin])} {
      set row_found $row
    }
  }
  set y [[$row_found getBBox] yMin]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other $held {
      set other_box [$other getBBox]
      if {$y == [$other_box yMin] && $x < [$other_box xMax] && $x + $width > [$other_box xMin]} {
        set x [$other_box xMax]
        set moved 1
      }
    }
  }
  $inst setOrient [$row_found getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend held $inst
  puts [format "clock tree: %s held at %.3f %.3f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# Keep the hand-built tree and the partition gates through the tree builder and repair
foreach inst $::top_tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach inst $mux_cells {
  set_dont_touch [get_cells [$inst getName]]
}
set trunk_nets [list $clock_port_net $root]
foreach inst $::top_tree_cells {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  lappend trunk_nets [[$inst findITerm $output] getNet]
}
foreach net $trunk_nets {
  if {[lsearch $register_nets $net] < 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach net $port_nets {
  set_dont_touch [get_nets $net]
}

# Route the hand-built tree's nets at twice the spacing on M6 and M7, where
# the trunk runs. At the minimum spacing the neighbours took up to 47% of a
# trunk net's capacitance. A wider wire is not asked for, because the
# platform's extraction rules hold one width for each layer and would not
# see it.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  if {[lsearch $register_nets $net] < 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
