# Release the unit regions of the top level after global placement
#
# The regions serve the global placement alone. The cells that repair adds
# join no group, and the legalizer keeps cells without a group out of a
# region: with the east end held as a region, 2,456 repair buffers of the
# return buffer's nets were pushed out west into the spine, and the
# column at the east end of the partitions was crossed by 6,989 nets.
# Released before repair, every cell is legalized near its place.
set block [ord::get_db_block]
set released {}
foreach group [$block getGroups] {
  lappend released [$group getName]
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: released [llength $released] unit groups after global placement: [join $released {, }]"
