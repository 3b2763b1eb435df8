# Port timing of the top's Liberty view against its full database

set side $::env(COMPARE_SIDE)
set out_dir $::env(COMPARE_DIR)
set corner $::env(COMPARE_CORNER)

# Judge the two tables: every port constrained on both sides, within the tolerance
if {$side eq "judge"} {
  set tolerance $::env(COMPARE_TOLERANCE_PS)
  foreach name {view full} {
    set file [open $out_dir/ports_${name}_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line port direction setup hold
      dict set slacks($name) $port [list $direction $setup $hold]
    }
    close $file
  }
  set misses 0
  puts [format "view compare: %s corner, tolerance %s ps" $corner $tolerance]
  puts [format "%-18s %-6s %10s %10s %8s %10s %10s %8s" port dir "setup view" "full" diff "hold view" "full" diff]
  foreach port [lsort [dict keys $slacks(full)]] {
    lassign [dict get $slacks(full) $port] direction full_setup full_hold
    if {![dict exists $slacks(view) $port]} {
      puts "$port: missing from the view"
      incr misses
      continue
    }
    lassign [dict get $slacks(view) $port] - view_setup view_hold
    set row [list $port $direction]
    set bad 0
    foreach view_slack [list $view_setup $view_hold] full_slack [list $full_setup $full_hold] {
      if {$view_slack eq "-" && $full_slack eq "-"} {
        lappend row - - -
      } elseif {$view_slack eq "-" || $full_slack eq "-"} {
        lappend row $view_slack $full_slack unmatched
        set bad 1
      } else {
        set diff [expr {$view_slack - $full_slack}]
        lappend row $view_slack $full_slack [format %.1f $diff]
        if {abs($diff) > $tolerance} { set bad 1 }
      }
    }
    puts [format "%-18s %-6s %10s %10s %8s %10s %10s %8s%s" {*}$row [expr {$bad ? "  MISS" : ""}]]
    incr misses $bad
  }
  if {$misses} {
    puts "view compare: FAIL, $corner corner, $misses of [dict size $slacks(full)] ports differ by more than $tolerance ps or are unmatched"
    exit 1
  }
  puts "view compare: PASS, $corner corner, [dict size $slacks(full)] ports within $tolerance ps"
  exit 0
}

puts "view compare: $side side, $corner corner"
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

# The view: wrap the Liberty cell in a module with the same ports
if {$side eq "view"} {
  set lib_file [open $::env(COMPARE_VIEW)]
  set text [read $lib_file]
  close $lib_file
  read_liberty $::env(COMPARE_VIEW)
  set port_names {}
  set declarations {}
  set connections {}
  foreach {- kind name direction} [regexp -all -inline {\n    (bus|pin)\("([^"\[]+)"\) \{\s*(?:bus_type : \S+;\s*)?direction : (\w+);} $text] {
    set range ""
    if {$kind eq "bus"} {
      regexp "type \\(\"$name\"\\) \{\[^\}\]*bit_from : (\\d+);\\s*bit_to : (\\d+);" $text - from to
      set range "\[$from:$to\] "
    }
    lappend port_names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set harness $out_dir/view_harness_$corner.v
  set file [open $harness w]
  puts $file "module view_harness ([join $port_names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  ifu_top u_view (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $harness
  link_design view_harness
  puts "view compare: [llength $connections] ports on the view"
} else {
  read_db $::env(COMPARE_ODB)
  read_spef $::env(COMPARE_SPEF)
}

# Read the constraints with ideal clocks, then propagate them. The budgets
# then count from the clock edge at the port on both sides, because the
# view has no registers whose mean arrival they could count from.
#
# Generate the AXI clock at the clk port on both sides, since the view
# refers the AXI ports' arcs to clk and has no clock gate to hang the clock
# on. Both clocks then reach every register of the full database, so the
# paths between them are cut: the port paths keep their own clock.
#
# Count the clock latency in the static ports' bounds on both sides: the
# view's arcs carry the insertion from clk, which no exception can take
# out again.
proc inline {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] \n] {
    if {[regexp {^source (constraints/\S+)$} $line - inner]} {
      lappend lines [inline $inner]
    } else {
      lappend lines $line
    }
  }
  close $file
  join $lines \n
}
set text [inline $::env(COMPARE_SDC)]
set gate {[get_pins u_clk_rst.u_axi_gate.u_icg/GCLK]}
if {[string first $gate $text] < 0} {
  puts "view compare: FAIL, the AXI clock's gate is not in $::env(COMPARE_SDC)"
  exit 1
}
set sdc $out_dir/compare_${side}_$corner.sdc
set sdc_file [open $sdc w]
puts $sdc_file [string map [list $gate {-add [get_ports clk]} { -ignore_clock_latency} {}] $text]
puts $sdc_file "set_false_path -from \[get_clocks core_clk\] -to \[get_clocks axi_clk\]"
puts $sdc_file "set_false_path -from \[get_clocks axi_clk\] -to \[get_clocks core_clk\]"
close $sdc_file
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst setup and hold slack at each port, buses taken whole
proc port_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst "-"
  foreach path_end [find_timing_paths -path_delay $delay $side $port -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "-" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne "-"} { set worst [format %.1f $worst] }
  return $worst
}
set table [open $out_dir/ports_${side}_$corner.txt w]
set names {}
foreach port [get_ports *] {
  if {$side eq "full"} {
    set term [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {[$term getSigType] in {POWER GROUND}} continue
  }
  set name [regsub {\[\d+\]$} [get_full_name $port] {}]
  if {$name in $names} continue
  lappend names $name
  set direction [get_property $port direction]
  set ports [get_ports [list $name $name\[*\]]]
  puts $table [list $name $direction [port_slack $ports $direction max] [port_slack $ports $direction min]]
}
close $table
puts "view compare: wrote $out_dir/ports_${side}_$corner.txt, [llength $names] ports"
