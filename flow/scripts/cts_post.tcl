# Clock tree completion of the bank partition

set block [ord::get_db_block]

# Give each macro a clock buffer of its own, beside the leaf buffer of the
# nearest register that shared its clock before the tree, on the same input
# net. The macro is then clocked with that register, and no leaf buffer
# gets the heavy macro clock pins as extra load. Where that register hangs
# straight on a gate, the macro's buffer (the tree's largest) hangs there too.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net sinks
  dict lappend macros [[$iterm getInst] getName] $entry
}
dict for {name entries} $macros {
  lassign [lindex $entries 0] iterm net sinks
  set macro [$iterm getInst]
  lassign [centre $macro] x y
  set nearest ""
  set best inf
  foreach sink $sinks {
    lassign [centre [$sink getInst]] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $sink
    }
  }
  set leaf [expr {$nearest eq "" ? $net : [$nearest getNet]}]
  set driver [net_driver $leaf]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set feed $leaf
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set master [[$driver getInst] getMaster]
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$label"]
  set clock_net [odb::dbNet_create $block "clknet_macro_$label"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach entry $entries {
    [lindex $entry 0] connect $clock_net
  }
  lassign [[lindex $entries 0 0] getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $name on [$clock_net getName], fed from [$feed getName]"
}
detailed_placement

# Time the ports against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement

# Repair setup and hold with the tree in place. The macros' inputs need
# about 50 ps of hold at every corner, a few buffers each, which the
# repair's default share of buffers does not cover.
repair_timing_helper -max_buffer_percent 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
