# Abstract views of the bank partition for one corner

set corner $::env(BANK_VIEW_CORNER)
set view_dir $::env(BANK_VIEW_DIR)
puts "views: corner $corner"

# Read this corner's libraries alone. With several corners loaded, every
# view gets the slow corner's clock to output, which hides hold at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints without their driving cells: the timing model would
# count the clock port's driver into every arc, and the top has its own.
set ::clock_tree_built 1
read_sdc $::env(BANK_VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing view, and the layout view once
write_timing_model -library_name ifu_bank_$corner -cell_name ifu_bank $view_dir/ifu_bank_$corner.lib
puts "views: wrote $view_dir/ifu_bank_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ifu_bank.lef
  puts "views: wrote $view_dir/ifu_bank.lef"
}
