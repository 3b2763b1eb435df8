# Standard-cell power of the workloads from simulated activity

package require json

set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
puts "power: $level at the $corner corner"

# Libraries of the corner in every Vt flavour, then the macros
set tag [dict get {typical TT slow SS} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach lib $::env(POWER_MACRO_LIBS) {
  read_liberty $lib
}

# Layout, constraints and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(POWER_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) ne ""} {
  puts "power: parasitics from $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  # The placed layout has no wires yet: estimate them from the placement
  puts "power: parasitics estimated from the placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Spare cells stay in the cells' power: their inputs are tied, so they add
# leakage alone
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { incr spares }
}
puts "power: $spares spare cells and ties, counted in the cells' power"

# Count the signal pins that activity should reach: instance pins and ports
set signal_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_pins [llength [$net getITerms]]
  incr signal_pins [llength [$net getBTerms]]
}

# Read a SAIF file into a dictionary of scope (instance names joined by
# '/') to its nets, each with its high time and toggle count
proc read_activity {path} {
  set file [open $path]
  set open_groups {}
  set scope {}
  set nets {}
  set duration 0
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
      dict lappend nets [join $scope /] [list [string map {\\ ""} $name] $high $toggles]
      continue
    }
    if {$line eq ")"} {
      if {[lindex $open_groups end] eq "INSTANCE"} {
        set scope [lrange $scope 0 end-1]
      }
      set open_groups [lrange $open_groups 0 end-1]
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend open_groups INSTANCE
      lappend scope [string map {\\ ""} $name]
      continue
    }
    if {[regexp {^\((SAIFILE|NET)$} $line -> group]} {
      lappend open_groups $group
      continue
    }
    if {[regexp {^\(TIMESCALE (\d+) (\w+)\)$} $line -> multiplier unit]} {
      if {$multiplier != 1 || $unit ne "ps"} {
        error "power: $path has a timescale of $multiplier $unit, 1 ps expected"
      }
      continue
    }
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration] ||
        [regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VERSION|DATE|VENDOR)\M.*\)$} $line]} {
      continue
    }
    error "power: $path line $number not understood: $line"
  }
  close $file
  if {[llength $open_groups] != 0 || $duration == 0} {
    error "power: $path is cut short or has no duration"
  }
  return [list $duration $nets]
}

# Give every pin of each net of a scope the net's activity, and return the
# count of pins reached and of nets that the layout does not have
proc annotate {entries duration} {
  set reached 0
  set missing 0
  foreach entry $entries {
    lassign $entry name high toggles
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      incr missing
      continue
    }
    # Toggles per second, and the share of time high
    set density [expr {$toggles / ($duration * 1e-12)}]
    set duty [expr {double($high) / $duration}]
    set pins [get_pins -quiet -of_objects $net]
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      lappend pins [sta::get_port_pin $port]
    }
    foreach pin $pins {
      sta::set_power_pin_activity $pin $density $duty
      incr reached
    }
  }
  return [list $reached $missing]
}

# Power of the standard cells and of the macros, in mW
proc group_power {file} {
  report_power -digits 6 -format json > $file
  set handle [open $file]
  set groups [json::json2dict [read $handle]]
  close $handle
  set result {}
  foreach group {Sequential Combinational Clock Macro} {
    dict set result $group [expr {1000.0 * [dict get $groups $group total]}]
  }
  dict set result cells [expr {[dict get $result Sequential] + [dict get $result Combinational] + [dict get $result Clock]}]
  return $result
}

# Each workload, for each instance of the level
set out_dir $::env(POWER_OUT_DIR)
set table [open $out_dir/power_${level}_$corner.tsv w]
set errors 0
foreach {workload saif window_ps} $::env(POWER_SAIFS) {
  lassign [read_activity $saif] duration nets
  if {abs($duration - $window_ps) > 0.001 * $window_ps} {
    puts "power: FAIL, $saif covers $duration ps, the window $window_ps ps"
    incr errors
    continue
  }
  foreach {instance scope} $::env(POWER_SCOPES) {
    if {![dict exists $nets $scope]} {
      puts "power: FAIL, $saif has no scope $scope"
      incr errors
      continue
    }
    lassign [annotate [dict get $nets $scope] $duration] reached missing
    set share [expr {100.0 * $reached / $signal_pins}]
    set result [group_power $out_dir/power_${level}_${corner}_${workload}_$instance.json]
    puts [format "power: %-8s %-7s %7.3f mW in cells (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, activity on %.1f%% of %d pins, %d nets not in the layout" \
      $workload $instance [dict get $result cells] [dict get $result Sequential] [dict get $result Combinational] \
      [dict get $result Clock] [dict get $result Macro] $share $signal_pins $missing]
    if {$share < 95.0} {
      puts [format "power: FAIL, activity reaches %.1f%% of the pins of %s, 95%% needed" $share $instance]
      incr errors
    }
    puts $table [join [list $workload $instance $corner [format %.6f [dict get $result cells]] [format %.6f [dict get $result Macro]] [format %.1f $share]] "\t"]
  }
}
close $table

if {$errors > 0} {
  puts "power: FAIL, $errors errors"
  exit 1
}
puts "power: $level at the $corner corner done"
