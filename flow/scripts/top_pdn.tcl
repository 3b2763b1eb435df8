# Power grid of the top level

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid of the spine: rails on M1 and M2, straps on M5 and M6,
# as in the partitions. pdngen cuts the M5 and M6 straps at the partitions,
# which take M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole block, which join the partitions' M6 supply
# pins and the spine's M6 straps. A pair every 5.4 um takes a fifth of the
# M7 tracks and leaves the rest to the fill, AXI and test wires that pass
# over the partitions.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

# M8 and M9 carry the current from the chip's bumps, 50 um apart for each
# rail, which the chip places over the block at an offset of its own. The
# M8 straps of the two rails alternate every 3.125 um, so that each 16 um
# pad covers two or three straps of its rail wherever the array falls, and
# the current spreads from a pad row across the partitions below it. With M8 straps of a rail every 12.5 um, the drop reached 1.96%
# where a rail had four pad rows, and 1.38% with them every 6.25 um. M8
# straps take the layer's widest wire (2 um). M9 straps of a rail every
# 4.8 um put at least three under every pad wherever the array falls
# (two at 6.25 um). A strap's offset is that of its centre from the
# core's edge (2.16 um).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.36 -spacing 1.04 -pitch 4.8 -offset 3.0 -starts_with POWER

# Vias between the layers. Those from M6 to M7 and from M8 to M9 take the
# cut pitches that the kit's rules need (V6 spacing, and the wide-via rules
# of V8), which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: join their M6 supply pins from the M7 straps above. The halo
# ends the spine grid's straps short of the partitions: an M6 strap ending
# at a partition's edge broke the M6 spacing to its blockage.
define_pdn_grid -name partitions -macro -cells {ifu_bank} -voltage_domains CORE -halo 0.216
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
