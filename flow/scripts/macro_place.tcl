# Macro placement of the bank partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# Place x on the site grid of the core and y on a common multiple of the
# row height and the M4 pitch, so that rows cut cleanly and M4 pins sit on track.
set site_width 0.054
set macro_pitch_y 2.16
proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Find the macros by master, numbered by their wrapper instance
set rams {}
set regfiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {u_ram(\d+)} [$inst getName] -> index]} {
    dict set rams $index $inst
  } elseif {$master eq "fakeregfile_32x46" && [regexp {u_rf(\d+)} [$inst getName] -> index]} {
    dict set regfiles $index $inst
  }
}
if {[dict size $rams] != 2 || [dict size $regfiles] != 6} {
  error "macro placement: found [dict size $rams] data RAMs and [dict size $regfiles] slot register files, expected 2 and 6"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macro: [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
}

# Data RAMs in the outer corners, flush with the outer (south) edge and
# the side edges. Their pins face the logic between them: bytes 0 to 15
# on the west side (mirrored), bytes 16 to 31 on the east side.
lassign [macro_size [dict get $rams 0]] ram_width ram_height
place_one [dict get $rams 0] $core_llx $core_lly MY
place_one [dict get $rams 1] [expr {$core_urx - $ram_width}] $core_lly R0

# Slot register files in one row between the data RAMs, below the
# spine-facing (north) edge, in slot bit order from west to east and in
# pairs back to back, so that each one's pins face a channel of its own
# side. Each inner channel takes the pins of two register files, and each
# end channel those of one and the few data RAM pins beside the row, so
# the free width is shared 2 to 1.7 between them. Tapcell drops the short
# rows left in the channels.
lassign [macro_size [dict get $regfiles 0]] rf_width rf_height
set pair_step [expr {ceil($rf_width / $site_width - 1e-6) * $site_width}]
set pair_width [expr {$pair_step + $rf_width}]
set row_left [expr {$core_llx + $ram_width}]
set row_right [expr {$core_urx - $ram_width}]
set free [expr {$row_right - $row_left - 3 * $pair_width}]
set end_gap [expr {$free * 1.7 / 7.4}]
set inner_gap [expr {$free * 2.0 / 7.4}]
if {$end_gap < 2 * $halo} {
  error "macro placement: the core is too narrow for the register file row between the data RAMs"
}
puts [format "macro: channels %.3f um at the ends and %.3f um between the pairs" $end_gap $inner_gap]
set row_y [snap [expr {$core_ury - $halo - $rf_height}] $macro_pitch_y 0]
for {set pair 0} {$pair < 3} {incr pair} {
  set x [snap [expr {$row_left + $end_gap + $pair * ($pair_width + $inner_gap)}] $site_width $core_llx]
  place_one [dict get $regfiles [expr {2 * $pair}]] $x $row_y R0
  place_one [dict get $regfiles [expr {2 * $pair + 1}]] [expr {$x + $pair_step}] $row_y MY
}

# Check the manufacturing grid and the row and track grid
set grid [expr {round($dbu * 0.001)}]
set pitch [expr {round($macro_pitch_y * $dbu)}]
foreach inst [concat [dict values $rams] [dict values $regfiles]] {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box yMin] % $pitch} {
    error "macro placement: [$inst getName] is off the grid"
  }
}
