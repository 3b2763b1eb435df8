# Clock insertion and skew of a routed block

set corner $::env(CHECK_CORNER)
set limit $::env(INSERTION_LIMIT_PS)
puts "clock insertion: $::env(CHECK_DB) at the $corner corner, limit $limit ps"

# Load the layout with one corner's libraries and propagated clocks
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read the early and late arrival of the rising edge at every clock pin of
# a register, latch or macro, derates included
set block [ord::get_db_block]
set registers {}
set macros {}
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[regexp {^spare_\d+_sdfh$} [get_full_name [get_property $pin instance]]]} {
    incr spare_flops
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || abs($late) >= 1e20} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set entry [list [get_full_name $pin] $early $late]
  if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend macros $entry
  } else {
    lappend registers $entry
  }
}
if {![llength $registers]} {
  puts "clock insertion: FAIL, no register clock pin has an arrival"
  exit 1
}
if {[llength $unclocked]} {
  puts "clock insertion: FAIL, [llength $unclocked] clock pins have no arrival: [lrange $unclocked 0 4]"
  exit 1
}

# Insertion is the latest late arrival, at a register or a macro; skew is the
# spread of late arrivals over the registers, since the macros are clocked
# ahead of them on purpose
set all [concat $registers $macros]
set latest [lindex [lsort -real -index 2 $all] end]
set registers [lsort -real -index 2 $registers]
set earliest [lindex $registers 0]
set last [lindex $registers end]
set insertion [lindex $latest 2]
set skew [expr {[lindex $last 2] - [lindex $earliest 2]}]
puts [format "clock insertion: %d registers, %d macro clock pins, %d spare flops with their clock tied low left out" \
  [llength $registers] [llength $macros] $spare_flops]
puts [format "clock insertion: latest %.1f ps at %s" $insertion [lindex $latest 0]]
puts [format "clock insertion: register skew %.1f ps, %.1f ps at %s to %.1f ps at %s" $skew \
  [lindex $earliest 2] [lindex $earliest 0] [lindex $last 2] [lindex $last 0]]
foreach entry [lsort -index 0 $macros] {
  puts [format "clock insertion: macro %s at %.1f ps" {*}[lrange $entry 0 0] [lindex $entry 2]]
}

# Judge against the limit
if {$insertion > $limit} {
  puts [format "clock insertion: FAIL, %.1f ps over the limit of %s ps" $insertion $limit]
  exit 1
}
puts [format "clock insertion: PASS, %.1f ps within %s ps" $insertion $limit]
