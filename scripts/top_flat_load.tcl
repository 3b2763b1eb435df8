# Flat top level with its partitions

set corner $::env(FLAT_CORNER)
set lib_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $lib_lists $corner]} {
  puts "flat: FAIL, unknown corner $corner"
  exit 1
}

# Read the standard cells of one corner and the partitions' macros. The
# partition itself comes as its netlist, never as its timing view.
set libs $::env([dict get $lib_lists $corner])
foreach macro {fakeram_256x128 fakeregfile_32x46} {
  lappend libs $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}

# Link the top's netlist over the partition's
foreach name {FLAT_BANK_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF} {
  if {![file readable $::env($name)]} {
    puts "flat: FAIL, $name $::env($name) cannot be read"
    exit 1
  }
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ifu_top
set partitions [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  puts "flat: FAIL, found [llength $partitions] partitions, expected 8"
  exit 1
}
puts "flat: $corner corner, partitions [join $partitions {, }]"

# Read the parasitics of the top and of each partition under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_BANK_SPEF)
}

# Stop where drivers are left without parasitics, as with a wrong or missing file
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {(?i)found\s+(\d+)\s+unannotated} $annotation -> unannotated]} {
  if {![regexp {(?i)unannotated[^0-9]*(\d+)} $annotation -> unannotated]} {
    puts "flat: FAIL, the parasitic annotation report cannot be read:\n$annotation"
    exit 1
  }
}
puts "flat: $unannotated drivers without parasitics"
if {$unannotated > $::env(FLAT_UNANNOTATED_LIMIT)} {
  puts "flat: FAIL, $unannotated drivers without parasitics, more than $::env(FLAT_UNANNOTATED_LIMIT)"
  exit 1
}

# Read the mode's constraints. The partitions' macros have a typical view
# only and take twice the derate, as in the partition's own constraints.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
