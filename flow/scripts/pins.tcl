# Pin placement of the bank partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Put the clock pin in the middle of the spine-facing (north) edge, on an M5 track
set m5_offset 0.012
set m5_pitch 0.048
set middle [expr {($die_left + $die_right) / 2}]
set clock_x [expr {$m5_offset + round(($middle - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_top] -force_to_die_boundary

# Find the ends of the slot register file row
set row_left inf
set row_right -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set row_left [expr {min($row_left, double([[$inst getBBox] xMin]) / $dbu)}]
  set row_right [expr {max($row_right, double([[$inst getBBox] xMax]) / $dbu)}]
}

# Group the pins along the north edge above the logic they serve: the
# fill data halves at the ends, over the data RAM of their bytes; the
# slot data halves over the register files that hold their bits; the
# requests, fill and slot control, memory test, reset and scan in the
# middle, beside the clock pin.
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
# Spread the control pins over 20 um: their wires cross the register file
# row on M5 alone, and over 10 um they overflowed the middle pair's edge.
set control_width 20.0
set control_left [expr {$middle - $control_width / 2}]
set control_right [expr {$middle + $control_width / 2}]
set groups [list \
  [bus_bits fill_data 0 127] $die_left $row_left \
  [bus_bits slot_rdata 0 137] $row_left $control_left \
  [bus_bits slot_rdata 138 275] $control_right $row_right \
  [bus_bits fill_data 128 255] $row_right $die_right]
set grouped [concat [lindex $groups 0] [lindex $groups 3] [lindex $groups 6] [lindex $groups 9]]
set control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || $name in $grouped} continue
  lappend control $name
}
lappend groups $control $control_left $control_right
foreach {names left right} $groups {
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $left $right] -pin_names $names
}
puts "pins: [llength $grouped] data pins, [llength $control] control pins and clk on the north edge"
