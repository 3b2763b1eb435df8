# Placement-stage abstract of the bank partition

set corner $::env(TOP_ABSTRACT_CORNER)
set out_dir $::env(TOP_ABSTRACT_DIR)
puts "bank abstract: $corner corner from $::env(TOP_ABSTRACT_ODB)"

# Read one corner only: with several loaded, the fast view takes the slow clock to output
foreach lib $::env(TOP_ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_ABSTRACT_ODB)

# Clock the partition on its own pin, with no driving cell, derate or port delay.
# A driving cell would count into every arc, and the top applies its own derates.
create_clock -name core_clk -period 1111 [get_ports clk]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view, and the LEF in the session that is given a file for it
write_timing_model -library_name ifu_bank_$corner -cell_name ifu_bank $out_dir/ifu_bank_$corner.lib
puts "bank abstract: wrote $out_dir/ifu_bank_$corner.lib"
if {$::env(TOP_ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_ABSTRACT_LEF)
  puts "bank abstract: wrote $::env(TOP_ABSTRACT_LEF)"
}
