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

# Stop where drivers are left without parasitics, as with a wrong or
# missing file. Only drivers that reach no load may go without, such as
# the full adders' inverted carry outputs (CON) that synthesis leaves
# unused. A driver with a load and no parasitics would be timed with no
# wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $annotation] "\n"]
if {![regexp {(?i)^found\s+(\d+)\s+unannotated drivers} [lindex $lines 0] -> unannotated]} {
  puts "flat: FAIL, the parasitic annotation report cannot be read:\n[join [lrange $lines 0 4] \n]"
  exit 1
}
set kinds {}
set loaded {}
set open_by_design 0
set section full
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[regexp {(?i)^found\s+(\d+)\s+partially unannotated} $name -> partial]} {
    set section partial
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "flat: FAIL, unannotated driver $name is no pin of the design"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads || $section eq "partial"} {
    lappend loaded $name
    continue
  }
  set cell [get_property $pin instance]
  if {[regexp {(^|/)spare_\d+_} [get_full_name $cell]] || [regexp {u_rev_hi$} [get_full_name $cell]]} {
    incr open_by_design
    continue
  }
  dict incr kinds "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
}
if {![info exists partial]} {
  puts "flat: FAIL, the parasitic annotation report gives no count of partly annotated drivers"
  exit 1
}
# Spare cells' and the revision's tie-high outputs are open by design and
# counted apart from the limit
set unannotated [expr {$unannotated - $open_by_design}]
puts "flat: $open_by_design open outputs of spare and revision cells without parasitics"
puts "flat: $unannotated other drivers without parasitics, none with a load: [join [lmap {kind count} $kinds {list $count $kind}] {, }]"
if {[llength $loaded]} {
  puts "flat: FAIL, [llength $loaded] drivers with loads have no or partial parasitics: [lrange $loaded 0 9]"
  exit 1
}
set strange {}
dict for {kind count} $kinds {
  if {![string match $::env(FLAT_UNLOADED_KINDS) $kind]} {
    lappend strange "$count $kind"
  }
}
if {[llength $strange]} {
  puts "flat: FAIL, drivers without parasitics other than $::env(FLAT_UNLOADED_KINDS): [join $strange {, }]"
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
