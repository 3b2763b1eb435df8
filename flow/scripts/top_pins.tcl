# Pin placement of the top level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# Find the spine and the channel between columns 0 and 1
set spine_bottom -inf
set spine_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifu_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
  } else {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
  }
}
set channel_west [expr {double([[[$block findInst u_bank1] getBBox] xMax]) / $dbu}]
set channel_east [expr {double([[[$block findInst u_bank3] getBBox] xMin]) / $dbu}]
set channel_middle [expr {($channel_west + $channel_east) / 2}]
set spine_span [format "%.3f-%.3f" $spine_bottom $spine_top]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return $names
}

# Fetch blocks enter the west end of the spine, and windows leave the east
# end, where the return buffer spreads over the die's height: its pins
# span the spine and half of each partition row beside it
set partition_height [expr {double([[[$block findInst u_bank1] getBBox] dy]) / $dbu}]
set east_span [format "%.3f-%.3f" [expr {$spine_bottom - $partition_height / 2}] [expr {$spine_top + $partition_height / 2}]]
set_io_pin_constraint -region "left:$spine_span" -pin_names [ports {ftq_*}]
set_io_pin_constraint -region "right:$east_span" -pin_names [ports {dec_*}]

# Fill beats come down on M7 over the north partitions to fill receive in
# the spine of its columns: 270 pins at two M7 tracks each need 35 um, and
# they spread over the middle of its boxes
set fill_columns $::env(TOP_FILL_COLUMNS)
set fill_west [[$block findInst "u_bank[expr {2 * [lindex $fill_columns 0]}]"] getBBox]
set fill_east [[$block findInst "u_bank[expr {2 * [lindex $fill_columns end]}]"] getBBox]
set fill_centre [expr {double([$fill_west xMin] + [$fill_east xMax]) / 2 / $dbu}]
set fill_half [expr {24.0 * [llength $fill_columns]}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$fill_centre - $fill_half}] \
  [expr {$fill_centre + $fill_half}]] -pin_names [ports {fill_*}]

# Each column's four scan chains enter and leave on the south edge under
# the column, where the chains' top flops and partitions are. Scan outputs
# are timed in every mode, and from the east columns to the southwest end
# they missed their budget.
set scan_ports {}
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst "u_bank[expr {2 * $column + 1}]"] getBBox]
  set centre [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set names {}
  for {set chain [expr {4 * $column}]} {$chain < 4 * $column + 4} {incr chain} {
    lappend names "tst_scan_in\[$chain\]" "tst_scan_out\[$chain\]"
  }
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre - 6}] [expr {$centre + 6}]] -pin_names $names
  lappend scan_ports {*}$names
}

# The AXI and other test ports come up on M7 through the west half of the
# channel between columns 0 and 1 and over partition 1's east edge, where it
# has no pins, to control and status west of that channel: 118 pins need
# 15 um. Over partition 1's fill pins they overflowed the spine's edge.
set csr_centre [expr {$channel_middle - $::env(TOP_CUT_MARGIN) - $::env(TOP_CSR_HALF_WIDTH)}]
set south_east $channel_middle
set south_west [expr {$south_east - 16.0}]
set south_ports {}
foreach name [ports {axi_* tst_*}] {
  if {$name ne "tst_clk" && $name ni $scan_ports} { lappend south_ports $name }
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $south_west $south_east] -pin_names $south_ports

# The core clock, its AXI phase and the reset enter at the southwest corner.
# The test clock joins them there, beside the test clock mux.
set_io_pin_constraint -region "bottom:0.500-4.500" -pin_names {clk clk_axi_en rst_n tst_clk}
puts [format "pins: spine %s um, AXI and test pins from x = %.3f to %.3f um" $spine_span $south_west $south_east]
