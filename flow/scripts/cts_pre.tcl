# Clock tree preparation of the bank partition

set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5, where the tree runs; the platform's average is near three times as resistive
set_wire_rc -clock -layer M5

# Find the unit gates, the clock gates on the clock port's net
set ::unit_gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend ::unit_gates $inst }
}
puts "clock tree: [llength $::unit_gates] unit gates on clk"

# Buffer the clock pin, as every port is, and put the unit gates in a row
# under it, at a fixed size. The port is modelled as a BUFx2, so the pin
# drives the one buffer, and the gates stay small for that buffer to drive.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
set port_buffer [insert_buffer -net clk -buffer_cell [lindex $::env(CTS_BUF_LIST) end] \
  -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $row_y]] -buffer_name clkbuf_port -net_name clknet_port]
set_dont_touch $port_buffer
set ::clock_port_buffer [get_full_name $port_buffer]
set unit_master [$db findMaster ICGx3_ASAP7_75t_L]
set width [$unit_master getWidth]
set x [expr {$pin_x - [llength $::unit_gates] * $width / 2}]
set y [expr {$row_y - $row_height}]
foreach inst $::unit_gates {
  $inst swapMaster $unit_master
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells [$inst getName]]
  incr x $width
}
detailed_placement

# Take the macros' clock pins off their nets, so that the tree balances the
# registers alone. Keep the clock gate that drove each pin, to hang the
# pin back on that gate's branch once the tree is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_clock] || [$iterm getNet] eq "NULL"} continue
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    if {$gate eq "" || [lsearch $::unit_gates $gate] < 0} {
      error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not clocked by a unit gate"
    }
    lappend ::macro_clock_pins [list $iterm $gate]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins off the tree"
