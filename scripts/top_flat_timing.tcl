# Flat timing of the top level in one mode and corner

set mode [file rootname [file tail $::env(FLAT_SDC)]]
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
source [file join [file dirname [info script]] top_flat_load.tcl]
puts "flat timing: mode $mode, $corner corner"
if {![llength [all_clocks]]} {
  puts "flat timing: FAIL, $::env(FLAT_SDC) defines no clock"
  exit 1
}

# Worst slack and the count of failing ends over the paths between two points
proc slack_of {delay from to} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  set failing [llength [find_timing_paths -path_delay $delay -from $from -to $to -slack_max 0 -group_path_count 100000]]
  list $worst $failing
}

# Paths between registers, the partitions' included, are judged here.
# Port paths are reported only: their budgets count from the mean arrival
# at the top's own registers, which sign-off times at the top level, while
# the flat mean takes in the partitions' registers too.
set registers [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
lassign [slack_of max $registers $data_pins] setup setup_failing
lassign [slack_of min $registers $data_pins] hold hold_failing
set port_setup [worst_slack -max]
set port_hold [worst_slack -min]

set stem $report_dir/${mode}_$corner
report_checks -path_delay max -from $registers -to $data_pins -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > ${stem}_setup.txt
report_checks -path_delay min -from $registers -to $data_pins -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > ${stem}_hold.txt
set summary [open ${stem}.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_failing_ends %d\nhold_wns_ps %.1f\nhold_failing_ends %d\nall_paths_setup_wns_ps %.1f\nall_paths_hold_wns_ps %.1f" \
  $setup $setup_failing $hold $hold_failing $port_setup $port_hold]
close $summary
puts [format "flat timing: %s %s between registers: setup WNS %.1f ps (%d ends failing), hold WNS %.1f ps (%d ends failing)" \
  $mode $corner $setup $setup_failing $hold $hold_failing]
puts [format "flat timing: %s %s all paths, ports included: setup WNS %.1f ps, hold WNS %.1f ps" \
  $mode $corner $port_setup $port_hold]

# Judge setup and hold between registers. A mode without a timed path
# between registers has nothing to pass.
if {$setup >= 1e30 || $hold >= 1e30} {
  puts "flat timing: FAIL, $mode $corner times no path between registers"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAIL, $mode $corner misses, paths in ${stem}_setup.txt and ${stem}_hold.txt"
  exit 1
}
puts "flat timing: PASS, $mode $corner"
