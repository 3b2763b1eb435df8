# Clock slew of a routed block

set corner $::env(CHECK_CORNER)
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set kit_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : ""}]
puts "clock slew: $::env(CHECK_DB) at the $corner corner in $mode mode"

# Load the layout with one corner's libraries and propagated clocks
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Walk each clock from its port through buffers, inverters and clock gates,
# and keep every pin on the way: the cells' inputs and outputs and the
# clock pins of registers, latches and macros at the ends
set block [ord::get_db_block]
set pins {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    lappend pins [get_full_name $source]
    lappend nets [$bterm getNet]
  }
}
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} continue
    lappend pins $name
    set master [[$inst getMaster] getName]
    set output ""
    if {[regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend pins "[$inst getName]/[[$output getMTerm] getName]"
      lappend nets [$output getNet]
    }
  }
}
if {[llength $pins] < 2} {
  puts "clock slew: FAIL, no clock tree found"
  exit 1
}

# Read the worst slew of each pin, rising or falling
set worst_slew -1
set worst_pin ""
set over_kit {}
foreach name $pins {
  set pin [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew >= 1e20} {
    puts "clock slew: FAIL, no slew at $name"
    exit 1
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$kit_limit ne "" && $slew > $kit_limit} { lappend over_kit [format "%s %.1f" $name $slew] }
}
puts [format "clock slew: %d clock tree pins, worst %.1f ps at %s" [llength $pins] $worst_slew $worst_pin]

# Find the clock tree pins over the Liberty and SDC limits
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set over_design {}
foreach line [split $text "\n"] {
  set name [lindex $line 0]
  if {$name in $pins} { lappend over_design $line }
}

# Judge against both limits
foreach line [lrange $over_design 0 9] { puts "clock slew: over the Liberty or SDC limit: $line" }
foreach line [lrange [lsort -real -decreasing -index 1 $over_kit] 0 9] { puts "clock slew: over $kit_limit ps: $line" }
if {[llength $over_design] || [llength $over_kit]} {
  puts "clock slew: FAIL, [llength $over_design] pins over the Liberty or SDC limit, [llength $over_kit] over the kit's clock pin limit"
  exit 1
}
set kit_text [expr {$kit_limit eq "" ? "" : " and the kit's $kit_limit ps"}]
puts "clock slew: PASS, within the Liberty and SDC limits$kit_text"
