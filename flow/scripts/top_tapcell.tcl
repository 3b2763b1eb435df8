# Taps of the top level

# Find the south row of partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifu_bank"} continue
  if {[$inst getOrient] ne "MX"} {
    set margin_top [expr {min($margin_top, [[$inst getBBox] yMin])}]
  }
}

# Cut the rows a halo away from the partitions, and tap every row at both
# ends and every 25 um in a checkerboard, well inside the kit's 30 um reach.
# The top's cells then have the spine between the partition rows and the
# west and east ends of the die beside the columns, at full height. The
# row pieces left in the channels (5.6 um) are under 14 um wide and would
# get no tap, so they go; the west end is made wide enough to keep its rows.
# The north and south margins hold no rows: the halo covers them.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

set west_rows 0
set core [$block getCoreArea]
set first_partition [expr {round($::env(TOP_WEST_END) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] <= $first_partition} { incr west_rows }
}
if {!$west_rows} {
  error "taps: no rows left in the west end, where the splitter and the clock's entry go"
}
puts "taps: [llength [$block getRows]] rows, $west_rows of them in the west end"

# Keep the global placer off the southwest corner's rows under the south
# partitions, which are meant for the test clock mux and the first clock
# buffer beside the clock pins. The legalizer and repair may still use them.
set corner_length [expr {round(21.6 * $dbu)}]
set corner_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  [expr {min([$core xMin] + $corner_length, $first_partition)}] \
  [expr {$margin_top - round($::env(MACRO_ROWS_HALO_Y) * $dbu / 2)}]]
$corner_blockage setSoft
