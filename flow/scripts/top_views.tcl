# Abstract views of the top level for one corner

set corner $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_VIEW_DIR)
puts "top views: $corner corner from $::env(HANDOFF_ODB)"

# Read this corner's libraries alone, the partition's view among them.
# With several corners loaded, the fast view takes the slow clock to output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints without their driving cells: the timing model would
# count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the timing view, and the layout view once
write_timing_model -library_name ifu_top_$corner -cell_name ifu_top $view_dir/ifu_top_$corner.lib
puts "top views: wrote $view_dir/ifu_top_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ifu_top.lef
  puts "top views: wrote $view_dir/ifu_top.lef"
}
