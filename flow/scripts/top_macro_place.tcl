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

# Two rows of four columns, the west column TOP_WEST_END from the die's
# west edge (the west end, for the splitter beside the fetch pins) and the
# rest of the width east of the columns (the east end, for the window
# stages and the return buffer beside the decode pins); the rows centred
# in y, with the spine between them
set columns_width [expr {4 * $width + 3 * $channel}]
set rows_height [expr {2 * $height + $spine}]
set left [snap [expr {$die_llx + $::env(TOP_WEST_END)}] $grid_x]
if {$left + $columns_width > $die_urx} {
  error "partition placement: the columns do not fit east of $left um"
}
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

# Unit regions for the global placement, from the data flow and the pin
# edges (Floorplan and budgets, section Unit placement). Each unit's
# registers join its region by their names, and so does the logic that
# serves the unit's members alone. The regions cover parts of the spine
# and the ends only, so that the logic shared between units, the partitions'
# column logic and the slot data buses stay free between them. They serve
# the global placement and are released before the clock tree.
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set spine_bottom [expr {$bottom + $height}]
set spine_top $north_y
set east_edge [expr {$left + 3 * $column_step + $width}]
set ::left $left
set ::column_step $column_step
set ::width $width
set ::channel $channel
proc column_centre {column} {
  expr {$::left + $column * $::column_step + $::width / 2}
}
proc channel_centre {column} {
  expr {$::left + $column * $::column_step + $::width + $::channel / 2}
}
# Height of the bands along the spine's edges that hold the slot data
# buses (TOP_SLOT_BAND), which the unit regions leave free
set band $::env(TOP_SLOT_BAND)

# Regions, each a list of boxes (x0 y0 x1 y1 in um):
# - split: the west end and the spine's west end up to column 0's centre,
#   beside the fetch pins on the west edge
# - csr: control and status and the memory-test sequencer in column 0's
#   spine, west of the channel to column 1, over the AXI and test pins
# - fill: fill receive in the spine of the columns TOP_FILL_COLUMNS, each
#   box between the channels' middles, under the fill pins
# - east: the window stages and the return buffer in the east end, beside
#   the decode pins on the east edge
# TOP_UNIT_PLAN places the window queue and the reassembly pointer: east
# (with the window stages) or west (with the splitter, as in release 1.2).
set west_box [list $core_llx $core_lly [expr {$left - 0.0}] $core_ury]
# The east end's two boxes stand back from the partitions' corners by
# TOP_EAST_CORNER um in x and y: global routing ran 25 gcell edges over at
# those corners, where the wires from the east end's north and south parts
# turn into the spine, with the boxes flush with the partitions' east edge
# and 8.64 um into the spine's height.
set corner_gap $::env(TOP_EAST_CORNER)
set east_south [list [expr {$east_edge + $corner_gap}] $core_lly $core_urx [expr {$spine_bottom - $corner_gap}]]
set east_north [list [expr {$east_edge + $corner_gap}] [expr {$spine_top + $corner_gap}] $core_urx $core_ury]
set regions [dict create \
  split [list $west_box [list $left [expr {$spine_bottom + $band}] [expr {[column_centre 0] - 8.0}] [expr {$spine_top - $band}]]] \
  csr   [list [list [expr {[channel_centre 0] - $::env(TOP_CUT_MARGIN) - 2 * $::env(TOP_CSR_HALF_WIDTH)}] [expr {$spine_bottom + $band}] [expr {[channel_centre 0] - $::env(TOP_CUT_MARGIN)}] [expr {$spine_top - $band}]]] \
  fill  [lmap column $::env(TOP_FILL_COLUMNS) {list [expr {[channel_centre [expr {$column - 1}]] + $::env(TOP_CUT_MARGIN)}] [expr {$spine_bottom + $band}] [expr {[channel_centre $column] - $::env(TOP_CUT_MARGIN)}] [expr {$spine_top - $band}]}] \
  east  [list $east_south $east_north]]

# The slot data buses along the spine's edges, a region for each column:
# the even partitions' bus under the north row, the odd partitions' over
# the south row, in the band that the unit regions leave free
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$left + $column * $column_step}]
  set x1 [expr {$x0 + $width}]
  dict set regions slot_$column [list [list $x0 $spine_bottom $x1 [expr {$spine_bottom + $band}]] \
    [list $x0 [expr {$spine_top - $band}] $x1 $spine_top]]
}

# The placer keeps every cell outside a region out of it, so the east
# end's middle, in line with the spine, stays free: there the slot data
# buses, repair buffers and the logic that the window stages share with
# other units can stand beside their loads without crossing into the
# spine. Members are named in flow/scripts/top_units.tcl.
source [file join [file dirname [info script]] top_units.tcl]
set plan $::env(TOP_UNIT_PLAN)
dict for {unit boxes} $regions {
  set region [odb::dbRegion_create $block unit_$unit]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  odb::dbGroup_create $region unit_$unit
  puts [format "partition: region %s in %d boxes: %s" $unit [llength $boxes] \
    [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}] " "]]
}
join_units $block $plan

# A region without members would still keep every other cell out
foreach group [$block getGroups] {
  if {[llength [$group getInsts]]} continue
  set region [$group getRegion]
  puts "partition: region [$group getName] has no members and goes"
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
