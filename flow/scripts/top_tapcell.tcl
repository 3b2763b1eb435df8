# Taps of the top level

# Find the spine between the partition rows
set block [ord::get_db_block]
set spine_bottom -inf
set spine_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifu_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}

# Remove the rows of the north and south margins: the top's cells are all
# placed in the spine, which keeps the margins for the pins' wires and the
# clock trunk.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
    incr removed
  }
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
