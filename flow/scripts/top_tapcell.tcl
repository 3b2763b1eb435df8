# Taps of the top level

# Find the spine between the partition rows
set block [ord::get_db_block]
set spine_bottom -inf
set spine_top inf
set margin_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifu_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    set margin_top [expr {min($margin_top, [$box yMin])}]
  }
}

# Remove the rows of the north and south margins: the top's cells are all
# placed in the spine, which keeps the margins for the pins' wires
set removed 0
set corner_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} continue
  if {[$box yMax] <= $margin_top - round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron] / 2)} {
    lappend corner_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient] [$row getDirection]]
  }
  odb::dbRow_destroy $row
  incr removed
}
puts "taps: $removed rows of the margins removed"

# Cut the rows a halo away from the partitions, and tap every row at both
# ends and every 25 um in a checkerboard, well inside the kit's 30 um reach.
# The row pieces left in the channels and side margins are under 14 um
# wide and would get no tap, so they go too.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# Give back a short stretch of the south margin's rows at the southwest
# corner, for the test clock mux and the first clock buffer beside the
# clock pins: the spine's nearest row is 96 um away, too far for the
# port's driver. A tap at each end serves the whole stretch.
set dbu [$block getDbUnitsPerMicron]
set corner_length [expr {round(21.6 * $dbu)}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set corner_top -inf
foreach row $corner_rows {
  lassign $row name site x y orient direction
  set sites [expr {$corner_length / [$site getWidth]}]
  odb::dbRow_create $block ${name}_corner $site $x $y $orient $direction $sites [$site getWidth]
  foreach tap_x [list $x [expr {$x + ($sites * [$site getWidth]) - [$tap_master getWidth]}]] {
    set tap [odb::dbInst_create $block $tap_master "TAP_corner_[llength [$block getInsts]]"]
    $tap setOrient $orient
    $tap setLocation $tap_x $y
    $tap setPlacementStatus FIRM
  }
  set corner_top [expr {max($corner_top, $y + [$site getHeight])}]
}
puts "taps: [llength $corner_rows] rows kept at the southwest corner"

# Keep the global placer off the corner rows, which are meant for the
# clock's entry. The legalizer and repair may still use them.
set core [$block getCoreArea]
set corner_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  [expr {[$core xMin] + $corner_length}] $corner_top]
$corner_blockage setSoft
