# Placed timing of the top level in one mode

set mode $::env(TOP_MODE)
set report_dir $::env(TOP_REPORT_DIR)
puts "place report: mode $mode"

# Read the slow corner, the placed database and the mode's constraints
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TOP_ODB)
read_sdc constraints/ifu_top/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slack and the worst paths
report_worst_slack -max > $report_dir/place_$mode.wns
report_tns -max > $report_dir/place_$mode.tns
report_worst_slack -min > $report_dir/place_$mode.hold
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $report_dir/place_${mode}_paths.txt

# The worst paths between the top's own registers, ports and partitions aside
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
report_checks -path_delay max -from $starts -to $ends -group_path_count 20 -fields {fanout} \
  > $report_dir/place_${mode}_inner_paths.txt

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_${mode}_electrical.txt
puts "place report: $mode WNS [worst_slack -max] TNS [total_negative_slack -max]"

# Utilization: standard cells and taps over the rows, and partitions over the core
set block [ord::get_db_block]
set cell_area 0
set partition_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set report [open $report_dir/place_utilization.txt w]
puts $report [format "cells %d\ncell_area_um2 %.1f\nrow_area_um2 %.1f\nrow_utilization_pct %.2f\ncore_area_um2 %.1f\nutilization_pct %.2f" \
  $cells [expr {$cell_area / $unit}] [expr {$row_area / $unit}] [expr {100 * $cell_area / $row_area}] \
  [expr {$core_area / $unit}] [expr {100 * ($cell_area + $partition_area) / $core_area}]]
close $report
puts [format "place report: %d cells, %.2f%% of the spine's rows, %.2f%% of the core with the partitions" \
  $cells [expr {100 * $cell_area / $row_area}] [expr {100 * ($cell_area + $partition_area) / $core_area}]]

# The DEF for sign-off and pictures
if {[info exists ::env(TOP_DEF)] && $::env(TOP_DEF) ne ""} {
  write_def $::env(TOP_DEF)
}
