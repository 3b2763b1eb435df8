# Clock tree completion of the bank partition

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Move the buffers that the tree builder put between the clock pin's
# buffer and a unit gate, to delay a small unit, behind the gate. Every unit
# gate then hangs on the pin's buffer, and the delay stays on the unit's own
# branch.
set root_net [[[$block findInst $::clock_port_buffer] findITerm Y] getNet]
set moved {}
foreach gate $::unit_gates {
  set masters {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne $root_net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "clock tree: [$gate getName] is fed through [$net getName], which no buffer drives"
    }
    dict set moved [[$driver getInst] getName] [$driver getInst]
    lappend masters [[[$driver getInst] getMaster] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $masters]} continue
  unset_dont_touch [get_cells [$gate getName]]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $root_net
  lassign [centre $gate] x y
  set output [[$gate findITerm GCLK] getNet]
  foreach master $masters {
    insert_buffer -net [$output getName] -buffer_cell $master \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_unit -net_name clknet_unit
    set output [[$gate findITerm GCLK] getNet]
  }
  puts "clock tree: [$gate getName] on the pin's buffer, [join $masters {, }] behind it"
}
set nets {}
foreach inst [dict values $moved] {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst && ![dict exists $moved [[$iterm getInst] getName]]} {
      error "clock tree: [$inst getName] still drives [[$iterm getInst] getName]"
    }
  }
  lappend nets $output
}
foreach inst [dict values $moved] { odb::dbInst_destroy $inst }
foreach net $nets { odb::dbNet_destroy $net }

# Clock each macro ahead of the registers that write into it, which
# covers the macro's 50 ps input hold: each unit gate that clocks macros
# drives one trunk buffer for them, and that drives a buffer at each
# macro's clock pin. The macros are then two stages behind the gate and
# the registers three or four; the setup paths into the macros have over
# 200 ps to spare. The trunk keeps the macros' wires off the gate, which
# would otherwise slow the whole unit.
set macro_master [$db findMaster [lindex $::env(CTS_BUF_LIST) end]]
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm gate
  dict lappend groups [$gate getName] $entry
}
dict for {gate_name entries} $groups {
  set gate [lindex $entries 0 1]
  set label [string map {. _} [regsub {\.u_clock_gate.*} $gate_name {}]]
  set macros {}
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
    dict lappend macros [[[lindex $entry 0] getInst] getName] [list [lindex $entry 0] $pin_x $pin_y]
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set trunk [odb::dbInst_create $block $macro_master "clkbuf_macro_$label"]
  set trunk_net [odb::dbNet_create $block "clknet_macro_$label"]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
  $trunk setPlacementStatus PLACED
  dict for {name pins} $macros {
    set macro_label [string map {. _} $name]
    set buffer [odb::dbInst_create $block $macro_master "clkbuf_macro_$macro_label"]
    set macro_net [odb::dbNet_create $block "clknet_macro_$macro_label"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $macro_net
    foreach pin $pins {
      [lindex $pin 0] connect $macro_net
    }
    $buffer setLocation [lindex $pins 0 1] [lindex $pins 0 2]
    $buffer setPlacementStatus PLACED
    puts "clock tree: $name on [$macro_net getName], behind [$trunk_net getName] of $gate_name"
  }
}
global_connect
detailed_placement

# Keep repair off the tree: it sizes clock cells down to fix hold, and a
# weaker macro buffer moves the macros' clock behind their registers.
foreach inst [$block getInsts] {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set iterm [$inst findITerm $output]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match ICG* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Time the ports against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement
report_clock_latency

# Repair setup and hold at both corners with the tree in place
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
