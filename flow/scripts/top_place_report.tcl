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

# Nets across the spine's cuts (func only): at the west end of the columns,
# at the middle of each channel and at the east end of the columns, a net
# crosses a cut when its pins lie on both sides. The busiest cut is set
# against the spine's tracks on M2, M4 and M6 (58.7 a um, 44.0 after the
# router's 25% adjustment, and a quarter of those kept for detours;
# Floorplan and budgets, section Spine height). Then the paths that the
# unit placement sets: ports, the requests to the far columns and the
# chunk reads from them, at SS on placement parasitics.
if {$mode eq "func"} {
  set dbu [$block getDbUnitsPerMicron]
  set columns {}
  set spine_bottom -inf
  set spine_top inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ifu_bank"} continue
    set box [$inst getBBox]
    lappend columns [$box xMin] [$box xMax]
    if {[$inst getOrient] eq "MX"} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
  }
  set columns [lsort -integer -unique $columns]
  if {[llength $columns] != 8} {
    error "place report: found [llength $columns] column edges, expected 8"
  }
  set cuts [list "west end" [lindex $columns 0]]
  foreach k {0 1 2} {
    lappend cuts "channel $k-[expr {$k + 1}]" [expr {([lindex $columns [expr {2 * $k + 1}]] + [lindex $columns [expr {2 * $k + 2}]]) / 2}]
  }
  lappend cuts "east end" [lindex $columns end]
  set counts {}
  foreach {label x} $cuts { dict set counts $label 0 }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { lappend xs [[$bpin getBBox] xCenter] }
    }
    if {[llength $xs] < 2} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach {label x} $cuts {
      if {$low < $x && $high > $x} { dict incr counts $label }
    }
  }
  set spine_um [expr {double($spine_top - $spine_bottom) / $dbu}]
  set usable [expr {$spine_um * 44.0 * 0.75}]
  set busiest 0
  set cut_report [open $report_dir/place_cuts.txt w]
  foreach {label x} $cuts {
    set count [dict get $counts $label]
    set busiest [expr {max($busiest, $count)}]
    set line [format "cut %-12s x %8.3f um  %5d nets" $label [expr {double($x) / $dbu}] $count]
    puts $cut_report $line
    puts "place report: $line"
  }
  # Size the spine for the busiest cut with a tenth of the kept tracks spare,
  # rounded up to an odd multiple of 1.08 um (the partitions' 2.16 um grid)
  set needed [expr {$busiest / (44.0 * 0.75 * 0.9)}]
  set steps [expr {int(ceil($needed / 1.08))}]
  if {$steps % 2 == 0} { incr steps }
  set line [format "busiest cut %d nets against %.0f tracks of a %.2f um spine with a quarter kept (%.0f%%); needs %.2f um with a tenth spare, %.2f um on the grid" \
    $busiest $usable $spine_um [expr {100.0 * $busiest / $usable}] $needed [expr {$steps * 1.08}]]
  puts $cut_report $line
  puts "place report: $line"
  proc path_slack {args} {
    if {[catch {find_timing_paths -path_delay max {*}$args -group_path_count 1} paths] || ![llength $paths]} {
      error "place report: no path for $args"
    }
    format "%.1f ps" [get_property [lindex $paths 0] slack]
  }
  foreach {label selection} [list \
      "input ports to registers" [list -from [all_inputs]] \
      "registers to output ports" [list -to [all_outputs]] \
      "requests to columns 2 and 3" [list -to [get_pins [concat {*}[lmap bank {4 5 6 7} {list u_bank$bank/req_valid u_bank$bank/req_row* u_bank$bank/req_block_id* u_bank$bank/req_seq*}]]]] \
      "chunk reads from column 0" [list -through [get_pins {u_bank0/slot_rdata* u_bank1/slot_rdata*}]] \
      "chunk reads from column 3" [list -through [get_pins {u_bank6/slot_rdata* u_bank7/slot_rdata*}]] \
      "slot reads to column 0" [list -to [get_pins {u_bank0/slot_read u_bank1/slot_read}]] \
      "slot enables to the bus registers" [list -from [get_cells {u_reasm.u_east.reads*}] \
        -to [get_cells {u_reasm.u_east.even_slot* u_reasm.u_east.odd_slot*}]]] {
    set line [format "setup %-28s %s" $label [path_slack {*}$selection]]
    puts $cut_report $line
    puts "place report: $line"
  }
  close $cut_report
}
