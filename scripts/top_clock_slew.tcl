# Clock slew of the top level, flat, in one mode and corner

set mode [file rootname [file tail $::env(FLAT_SDC)]]
set kit_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : ""}]
source [file join [file dirname [info script]] top_flat_load.tcl]
puts "clock slew: mode $mode, $corner corner"

# Gather every pin of the clock network, down into the partitions: the
# clock sources, the inputs and outputs of every cell that passes a clock
# (buffers, inverters, the test clock mux and the clock gates), and the
# clock pins of registers, latches and macros. The clock pins of sequential
# cells, clock gates included, are held to the kit's limit; the inner pins
# of the tree are reported and held to the Liberty and SDC limits.
set pins {}
set sinks {}
set tree_cells 0
if {![llength [all_clocks]]} {
  puts "clock slew: FAIL, $::env(FLAT_SDC) defines no clock"
  exit 1
}
foreach clock [all_clocks] {
  lappend pins {*}[get_property $clock sources]
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false"] {
  set clock_outputs {}
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} { lappend clock_outputs $output }
  }
  if {![llength $clock_outputs]} continue
  set gate [string match ICG* [get_property $cell ref_name]]
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $input]} continue
    lappend pins $input
    if {$gate} { lappend sinks $input }
  }
  lappend pins {*}$clock_outputs
  incr tree_cells
}
if {$tree_cells < 100} {
  puts "clock slew: FAIL, only $tree_cells cells pass a clock"
  exit 1
}
foreach pin [all_registers -clock_pins] {
  lappend pins $pin
  lappend sinks $pin
}

# Worst slew of each pin, rising or falling
proc worst_of {pins} {
  set worst {-1 ""}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew >= 1e20} {
      puts "clock slew: FAIL, no slew at [get_full_name $pin]"
      exit 1
    }
    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  }
  return $worst
}
lassign [worst_of $pins] worst worst_pin
lassign [worst_of $sinks] worst_sink worst_sink_pin
puts [format "clock slew: %d clock tree pins, worst %.1f ps at %s" [llength $pins] $worst $worst_pin]
puts [format "clock slew: %d clock pins of registers, latches, gates and macros, worst %.1f ps at %s" \
  [llength $sinks] $worst_sink $worst_sink_pin]

# Clock pins over the kit's limit
set over {}
if {$kit_limit ne ""} {
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $kit_limit} { lappend over [list [get_full_name $pin] $slew] }
  }
}

# Clock tree pins over the Liberty and SDC limits
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set names [lmap pin $pins {get_full_name $pin}]
set over_design {}
foreach line [split $text "\n"] {
  if {[lindex $line 0] in $names} { lappend over_design $line }
}

# Judge
foreach line [lrange $over_design 0 9] {
  puts "clock slew: over the Liberty or SDC limit: $line"
}
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
  puts [format "clock slew: over %s ps: %s %.1f" $kit_limit {*}$entry]
}
if {[llength $over_design] || [llength $over]} {
  puts "clock slew: FAIL, [llength $over_design] pins over the Liberty or SDC limit, [llength $over] over $kit_limit ps"
  exit 1
}
set kit_text [expr {$kit_limit eq "" ? "" : " and $kit_limit ps"}]
puts "clock slew: PASS, $mode $corner within the Liberty and SDC limits$kit_text"
