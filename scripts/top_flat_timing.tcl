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
proc slack_of {delay args} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  set failing [llength [find_timing_paths -path_delay $delay {*}$args -slack_max 0 -group_path_count 100000]]
  list $worst $failing
}

# Paths between registers, the partitions' included
set registers [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
lassign [slack_of max -from $registers -to $data_pins] setup setup_failing
lassign [slack_of min -from $registers -to $data_pins] hold hold_failing

# Port paths: from every input, and to every output, against the budgets
# that the mode's constraints count from the mean clock arrival. In flat
# timing that mean takes in the partitions' registers too.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set outputs [all_outputs]
lassign [slack_of max -from $inputs] input_setup input_setup_failing
lassign [slack_of min -from $inputs] input_hold input_hold_failing
lassign [slack_of max -to $outputs] output_setup output_setup_failing
lassign [slack_of min -to $outputs] output_hold output_hold_failing
set port_setup [expr {min($input_setup, $output_setup)}]
set port_hold [expr {min($input_hold, $output_hold)}]
set port_setup_failing [expr {$input_setup_failing + $output_setup_failing}]
set port_hold_failing [expr {$input_hold_failing + $output_hold_failing}]
set all_setup [worst_slack -max]
set all_hold [worst_slack -min]

# Register paths, ten worst of each group
set stem $report_dir/${mode}_$corner
report_checks -path_delay max -from $registers -to $data_pins -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > ${stem}_setup.txt
report_checks -path_delay min -from $registers -to $data_pins -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > ${stem}_hold.txt

# Clock arrivals at the registers, midway between early and late, for the
# top's own registers and the partitions', and the mean that the budgets
# count from with the register nearest it
proc arrival_means {clock} {
  set sums {top {0 0} partitions {0 0}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} continue
    set side [expr {[string match u_bank* [get_full_name $cell]] ? "partitions" : "top"}]
    lassign [dict get $sums $side] total count
    dict set sums $side [list [expr {$total + ($early + $late) / 2}] [expr {$count + 1}]]
  }
  set text ""
  dict for {side pair} $sums {
    lassign $pair total count
    if {$count} {
      append text [format "%s %.1f ps over %d registers, " $side [expr {$total / $count}] $count]
    }
  }
  return $text
}

# Worst twenty port paths of each kind, with the clock arrivals at their
# two ends: an input's launch is the reference register's late arrival,
# where its budget counts from
proc port_report {delay file} {
  set ends {}
  foreach path_end [concat \
      [find_timing_paths -path_delay $delay -from $::inputs -group_path_count 20 -endpoint_path_count 1] \
      [find_timing_paths -path_delay $delay -to $::outputs -group_path_count 20 -endpoint_path_count 1]] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    dict set ends "$start $end" [list [get_property $path_end slack] $start $end]
  }
  set worst [lrange [lsort -real -index 0 [dict values $ends]] 0 19]
  set out [open $file w]
  puts $out "Flat port paths, $::mode, $::corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set words [at_mean_arrival $name]
    set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "none"}]
    puts $out [format "clock %s: mean arrival %.1f ps at the registers (%s), reference register %s" \
      $name [mean_clock_arrival $name] [string trimright [arrival_means $name] ", "] $reference]
  }
  puts $out ""
  puts $out [format "%-10s %-12s %-12s %-40s %s" slack_ps launch_ps capture_ps startpoint endpoint]
  set details {}
  foreach entry $worst {
    lassign $entry slack start end
    with_output_to_variable text {report_checks -path_delay $delay -from $start -to $end -fields {fanout cap slew} -digits 1}
    set clocks [regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    set launch [expr {[llength $clocks] >= 2 ? [lindex $clocks 1] : "-"}]
    set capture [expr {[llength $clocks] >= 4 ? [lindex $clocks 3] : "-"}]
    puts $out [format "%-10.1f %-12s %-12s %-40s %s" $slack $launch $capture $start $end]
    append details $text
  }
  puts $out "\nLaunch and capture are the clock network delays of each path: the reference\
register's for an input, the capture register's early arrival for setup and late for hold.\n"
  puts $out $details
  close $out
  return [llength $worst]
}
set port_paths [port_report max ${stem}_ports_setup.txt]
port_report min ${stem}_ports_hold.txt

set summary [open ${stem}.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_failing_ends %d\nhold_wns_ps %.1f\nhold_failing_ends %d" \
  $setup $setup_failing $hold $hold_failing]
puts $summary [format "port_setup_wns_ps %.1f\nport_setup_failing_ends %d\nport_hold_wns_ps %.1f\nport_hold_failing_ends %d" \
  $port_setup $port_setup_failing $port_hold $port_hold_failing]
puts $summary [format "all_paths_setup_wns_ps %.1f\nall_paths_hold_wns_ps %.1f" $all_setup $all_hold]
close $summary
puts [format "flat timing: %s %s between registers: setup WNS %.1f ps (%d ends failing), hold WNS %.1f ps (%d ends failing)" \
  $mode $corner $setup $setup_failing $hold $hold_failing]
puts [format "flat timing: %s %s port paths: setup WNS %.1f ps (%d ends failing), hold WNS %.1f ps (%d ends failing)" \
  $mode $corner $port_setup $port_setup_failing $port_hold $port_hold_failing]
puts [format "flat timing: %s %s all paths: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $all_setup $all_hold]

# Judge setup and hold between registers and at the ports. A mode without
# a timed path between registers or at a port has nothing to pass.
if {$setup >= 1e30 || $hold >= 1e30} {
  puts "flat timing: FAIL, $mode $corner times no path between registers"
  exit 1
}
if {$port_setup >= 1e30 || $port_hold >= 1e30 || $port_paths == 0} {
  puts "flat timing: FAIL, $mode $corner times no port path"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAIL, $mode $corner misses between registers, paths in ${stem}_setup.txt and ${stem}_hold.txt"
  exit 1
}
if {$port_setup < 0 || $port_hold < 0 || $all_setup < 0 || $all_hold < 0} {
  puts "flat timing: FAIL, $mode $corner misses at the ports, paths in ${stem}_ports_setup.txt and ${stem}_ports_hold.txt"
  exit 1
}
puts "flat timing: PASS, $mode $corner"
