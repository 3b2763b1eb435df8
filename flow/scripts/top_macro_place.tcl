# Partition placement of the top level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr {double([$die xMin]) / $dbu}]
set die_lly [expr {double([$die yMin]) / $dbu}]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]
set channel $::env(TOP_CHANNEL_WIDTH)
set spine $::env(TOP_SPINE_HEIGHT)

# Find the eight partitions, numbered by their instance names
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifu_bank" && [regexp {^u_bank(\d)$} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 8} {
  error "partition placement: found [dict size $banks] partitions, expected 8"
}
set master [[dict get $banks 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Put x on a multiple of the M5 pitch and the site width, and y on a
# multiple of the row height and the M4 pitch, so that the partitions'
# pins sit on the top's tracks and their rows continue the top's, mirrored or not.
set grid_x 0.432
set grid_y 2.16
proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Centre two rows of four columns in the die, with the spine between the rows
set columns_width [expr {4 * $width + 3 * $channel}]
set rows_height [expr {2 * $height + $spine}]
set left [snap [expr {$die_llx + ($die_urx - $die_llx - $columns_width) / 2}] $grid_x]
set bottom [snap [expr {$die_lly + ($die_ury - $die_lly - $rows_height) / 2}] $grid_y]
set column_step [snap [expr {$width + $channel}] $grid_x]
set north_y [snap [expr {$bottom + $height + $spine}] $grid_y]

# Even banks in the north row, mirrored about the x axis so that their pin
# edge faces the spine; odd banks in the south row as drawn. Banks 2k and
# 2k+1 share column k, west to east.
dict for {index inst} $banks {
  set x [expr {$left + ($index / 2) * $column_step}]
  if {$index % 2 == 0} {
    set y $north_y
    set orientation MX
  } else {
    set y $bottom
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "partition: [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
}

# Check the manufacturing grid and the track and row grid
set manufacturing_grid [expr {round($dbu * 0.001)}]
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid
      || [$box xMin] % round($grid_x * $dbu) || [$box yMin] % round($grid_y * $dbu)} {
    error "partition placement: [$inst getName] is off the grid"
  }
}

# Keep the global placer out of the channels' mouths, where the channels'
# north-south wires meet the spine's east-west ones. Soft blockages let
# the legalizer and repair still use the space.
set spine_bottom [expr {$bottom + $height}]
for {set column 0} {$column < 3} {incr column} {
  set channel_left [expr {$left + $column * $column_step + $width}]
  foreach {mouth_bottom mouth_top} [list $spine_bottom [expr {$spine_bottom + 4.32}] \
                                         [expr {$north_y - 4.32}] $north_y] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($channel_left * $dbu)}] [expr {round($mouth_bottom * $dbu)}] \
      [expr {round(($channel_left + $channel) * $dbu)}] [expr {round($mouth_top * $dbu)}]]
    $blockage setSoft
  }
}
puts "partition: soft blockages at the mouths of 3 channels"

# Keep the return buffer and the east-end registers in a band along the
# middle of the spine, from column 2 to the east end. Left free, the
# placer spread them over the edges of columns 2 and 3, where the slot
# data and fill data of banks 4 to 7 leave and enter their pins, and
# global routing overflowed there. The band leaves the edges to the
# partitions' column logic. It serves the global placement alone and is
# released before the clock tree.
set east_members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_reasm.u_retbuf.* $name]
      || [regexp {^u_reasm\.u_east\.(east_meta|error_|event_error|u_bus_gate)} $name]} {
    dict set east_members $name $inst
  }
}

# The band's cells take the logic that serves them alone: a cell joins
# when all of its loads are members
proc serves_members {inst members} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      if {![dict exists $members [[$load getInst] getName]]} { return 0 }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}
set named [dict size $east_members]
for {set round 0} {$round < 16} {incr round} {
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $east_members [$inst getName]]} continue
    if {[regexp {^(SDFH|DFF|DLL|DHL)} [$master getName]]} continue
    if {[serves_members $inst $east_members]} {
      dict set east_members [$inst getName] $inst
      incr joined
    }
  }
  if {!$joined} break
}

# The bus registers join last, so that the OR buses that feed them stay free
foreach inst [$block getInsts] {
  if {[regexp {^u_reasm\.u_east\.(even|odd)_slot} [$inst getName]]} {
    dict set east_members [$inst getName] $inst
  }
}

set band [expr {round(8.64 * $dbu)}]
set core [$block getCoreArea]
set east_region [odb::dbRegion_create $block east_end]
odb::dbBox_create $east_region [expr {round(($left + 2 * $column_step) * $dbu)}] \
  [expr {round(($bottom + $height) * $dbu) + $band}] [$core xMax] [expr {round($north_y * $dbu) - $band}]
set east_group [odb::dbGroup_create $east_region east_end]
set area 0
dict for {name inst} $east_members {
  $east_group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "partition: %d cells of the return buffer and east end (%d named, %.0f um2) in the spine's east band" \
  [dict size $east_members] $named $area]
