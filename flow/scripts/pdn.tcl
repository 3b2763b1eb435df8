# Power grid of the bank partition

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre one pair of M5 straps in the channel after the first pair of
# slot register files. The rows north of that row and above the data RAMs
# reach the rest of the grid only through straps in such a channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  lappend regfiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set regfiles [lsort -integer -index 0 $regfiles]
set channel_west [expr {double([lindex $regfiles 1 1]) / $dbu}]
set channel_east [expr {double([lindex $regfiles 2 0]) / $dbu}]
set core_llx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_pair [expr {2 * 0.12 + 0.072}]
set m5_offset [expr {fmod(($channel_west + $channel_east - $strap_pair) / 2 - $core_llx, 2.7)}]
set m5_offset [expr {round($m5_offset * 1000) / 1000.0}]

# Standard cell grid: rails on M1 and M2, straps on M5 and M6. The M6
# straps are the partition's supply pins, which the top joins on M7.
# Straps every 2.7 um keep every row end within 1.35 um of an M5 strap:
# at 5.4 um the register files' clock buffers at the ends of the rows
# above them dropped 0.83% at full load, over 4 um of M1 and M2 rail.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids: M5 straps across the macros' M4 rails, joined to the M6 straps.
# The grid's halo is half that of the rows, so the last rail beside a macro still meets a core strap.
# Three pairs on each register file, 1.2 um in from both edges. pdngen
# drops a strap within about 1.1 um of the edge that two abutted files
# share, which left each file two VDD straps and 0.97% of drop at full
# load. The straps stay 0.12 um wide: wider ones take pdngen's wide via,
# whose 0.096 um M4 pads break M4.W.3 at the top, where the register files
# have no layout to merge them with.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_32x46} -voltage_domains CORE \
  -halo [expr {$::env(MACRO_ROWS_HALO_X) / 2}]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.68 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
