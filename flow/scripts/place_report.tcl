# Placed timing of the bank partition in one mode

set mode $::env(BANK_MODE)
set report_dir $::env(BANK_REPORT_DIR)
puts "place report: mode $mode"

# Read the slow corner, the placed database and the mode's constraints
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BANK_ODB)
read_sdc constraints/ifu_bank/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slack and the worst paths
report_worst_slack -max > $report_dir/place_$mode.wns
report_tns -max > $report_dir/place_$mode.tns
report_worst_slack -min > $report_dir/place_$mode.hold
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $report_dir/place_${mode}_paths.txt

# The worst paths inside the partition, ports aside: registers and macros at both ends
set macros {}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} { lappend macros $cell }
}
set starts [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter "is_clock"]]
set ends [concat [all_registers -data_pins] [get_pins -of_objects $macros -filter "direction == input && !is_clock"]]
report_checks -path_delay max -from $starts -to $ends -group_path_count 10 > $report_dir/place_${mode}_inner_paths.txt

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_${mode}_electrical.txt
puts "place report: $mode WNS [worst_slack -max] TNS [total_negative_slack -max]"

# Utilization: standard cells, taps and macros over the core
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set report [open $report_dir/place_utilization.txt w]
puts $report [format "instances %d\ncell_area_um2 %.1f\nutilization_pct %.2f" [llength [$block getInsts]] \
  [expr {$area / [$block getDbUnitsPerMicron] ** 2}] $utilization]
close $report
puts [format "place report: utilization %.2f%%" $utilization]

# The DEF for sign-off and pictures
if {[info exists ::env(BANK_DEF)] && $::env(BANK_DEF) ne ""} {
  write_def $::env(BANK_DEF)
}
