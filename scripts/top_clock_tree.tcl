# Clock insertion and skew of the top level, flat

set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
puts "clock tree: insertion limit $insertion_limit ps, skew across partitions limit $skew_limit ps"
source [file join [file dirname [info script]] top_flat_load.tcl]

# Read the late arrival of the rising edge at every register and latch,
# derates included. The partitions' macros are clocked ahead of their
# registers on purpose and are left out.
# Spare flops have their clock pins tied low and are counted apart.
set partition_arrivals {}
set top_arrivals {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[string match fake* [get_property $cell ref_name]]} continue
  if {[regexp {(^|/)spare_\d+_sdfh$} [get_full_name $cell]]} {
    incr spare_flops
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || abs($late) >= 1e20} {
    puts "clock tree: FAIL, no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set name [get_full_name $pin]
  if {[regexp {^(u_bank\d)/} $name -> partition]} {
    dict lappend partition_arrivals $partition [list $late $name]
  } else {
    lappend top_arrivals [list $late $name]
  }
}
puts "clock tree: $spare_flops spare flops left out"
if {[dict size $partition_arrivals] != 8} {
  puts "clock tree: FAIL, registers found in [dict size $partition_arrivals] partitions, expected 8"
  exit 1
}

# Insertion and spread in each partition, and over all of them
set all {}
dict for {partition entries} $partition_arrivals {
  set entries [lsort -real -index 0 $entries]
  set pin_late [get_property [get_pins $partition/clk] arrival_max_rise]
  puts [format "clock tree: %s pin %.1f ps, %d registers from %.1f to %.1f ps" $partition $pin_late \
    [llength $entries] [lindex $entries 0 0] [lindex $entries end 0]]
  lappend all {*}$entries
}
set all [lsort -real -index 0 $all]
set earliest [lindex $all 0]
set latest [lindex $all end]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock tree: partitions' registers %.1f ps at %s to %.1f ps at %s" \
  [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]

# The top's own registers, balanced to the partitions'
set top_arrivals [lsort -real -index 0 $top_arrivals]
set top_sum 0.0
foreach entry $top_arrivals {
  set top_sum [expr {$top_sum + [lindex $entry 0]}]
}
set partition_sum 0.0
foreach entry $all {
  set partition_sum [expr {$partition_sum + [lindex $entry 0]}]
}
puts [format "clock tree: top's %d registers from %.1f to %.1f ps, mean %.1f ps against the partitions' %.1f ps" \
  [llength $top_arrivals] [lindex $top_arrivals 0 0] [lindex $top_arrivals end 0] \
  [expr {$top_sum / [llength $top_arrivals]}] [expr {$partition_sum / [llength $all]}]]
set top_insertion [lindex $top_arrivals end 0]

# Judge insertion at every register and the skew across the partitions
set failed 0
if {$insertion > $insertion_limit} {
  puts [format "clock tree: FAIL, insertion to the partitions' registers %.1f ps over %s ps" $insertion $insertion_limit]
  set failed 1
}
if {$top_insertion > $insertion_limit} {
  puts [format "clock tree: FAIL, insertion to the top's registers %.1f ps over %s ps at %s" \
    $top_insertion $insertion_limit [lindex $top_arrivals end 1]]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "clock tree: FAIL, skew across the partitions' registers %.1f ps over %s ps" $skew $skew_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "clock tree: PASS, insertion %.1f ps (top %.1f ps) within %s ps, skew across partitions %.1f ps within %s ps" \
  $insertion $top_insertion $insertion_limit $skew $skew_limit]
