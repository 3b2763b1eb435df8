# Clock trunk stages of the routed top

set corner [expr {[info exists ::env(TRUNK_CORNER)] ? $::env(TRUNK_CORNER) : "slow"}]
set lib_lists {slow {WC_NLDM_LIB_FILES slow} typical {TC_NLDM_LIB_FILES typical} fast {BC_NLDM_LIB_FILES fast}}
if {![dict exists $lib_lists $corner]} {
  puts "clock trunk: FAIL, unknown corner $corner"
  exit 1
}
lassign [dict get $lib_lists $corner] lib_list view
foreach name {TRUNK_ODB TRUNK_SDC} {
  if {![file readable $::env($name)]} {
    puts "clock trunk: FAIL, $name $::env($name) cannot be read"
    exit 1
  }
}

# Load the top with the partitions' timing views of the corner
read_db $::env(TRUNK_ODB)
foreach lib $::env($lib_list) {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_32x46} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_liberty $::env(TOP_BANK_VIEWS)/ifu_bank_$view.lib
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
set_propagated_clock [all_clocks]

# Read the extracted parasitics of a routed top, or estimate them from
# the placement of a top after its clock tree
set parasitics $::env(TRUNK_SPEF)
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
} elseif {[file readable $parasitics]} {
  read_spef $parasitics
} else {
  puts "clock trunk: FAIL, TRUNK_SPEF $parasitics cannot be read"
  exit 1
}
puts "clock trunk: $::env(TRUNK_ODB), $corner corner, parasitics from [file tail $parasitics], late arrivals of the rising edge with derates"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed length of a net on each layer, in um
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set length [expr {max([$shape getDX], [$shape getDY]) - [[$shape getTechLayer] getWidth]}]
    dict incr lengths [[$shape getTechLayer] getName] [expr {max(0, $length)}]
  }
  return $lengths
}

proc rise {pin what} {
  set value [get_property $pin ${what}_max_rise]
  if {$value eq "" || abs($value) >= 1e20} {
    return ""
  }
  return $value
}

# Clock input of a cell that passes the clock: the one with a late arrival
proc clock_input {inst} {
  set best ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![sta::is_clock $pin] || [rise $pin arrival] eq ""} continue
    if {$best eq "" || [rise $pin arrival] > [rise [lindex $best 1] arrival]} {
      set best [list $iterm $pin]
    }
  }
  return $best
}

# Walk back from a clock pin to the clock port and list every stage: the
# driving cell, its input and output slew and delay, then the net to the
# next stage with its routed length on each layer and its delay
proc trunk_table {title start} {
  global block dbu
  set rows {}
  set sink $start
  set iterm [[$block findInst [get_full_name [get_property $start instance]]] findITerm [get_property $start lib_pin_name]]
  while {1} {
    if {[llength $rows] >= 40} {
      puts "clock trunk: FAIL, no clock port within 40 stages of [get_full_name $start]"
      exit 1
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    set lengths [layer_lengths $net]
    set total 0
    dict for {layer length} $lengths { incr total $length }
    set layers {}
    foreach {layer length} [lsort -stride 2 -index 0 $lengths] {
      if {$length >= $dbu} { lappend layers [format "%s %.0f" $layer [expr {double($length) / $dbu}]] }
    }
    set layers [join $layers ", "]
    if {[$net getNonDefaultRule] ne "NULL"} {
      append layers " ([[$net getNonDefaultRule] getName])"
    }
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$driver eq ""} {
      set port [get_ports [[lindex [$net getBTerms] 0] getName]]
      set wire_delay [expr {[rise $sink arrival] - [rise $port arrival]}]
      lappend rows [list port [get_full_name $port] "" "" "" [rise $port slew] "" \
        [$net getName] $fanout [expr {double($total) / $dbu}] $layers $wire_delay [rise $sink slew]]
      break
    }
    set inst [$driver getInst]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lassign [clock_input $inst] input_iterm input
    lassign [$inst getLocation] x y
    set wire_delay [expr {[rise $sink arrival] - [rise $output arrival]}]
    set cell_delay [expr {$input eq "" ? "" : [rise $output arrival] - [rise $input arrival]}]
    lappend rows [list cell [$inst getName] [[$inst getMaster] getName] \
      [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      [expr {$input eq "" ? "" : [rise $input slew]}] [rise $output slew] $cell_delay \
      [$net getName] $fanout [expr {double($total) / $dbu}] $layers $wire_delay [rise $sink slew]]
    if {$input eq ""} break
    set sink $input
    set iterm $input_iterm
  }

  puts "clock trunk: $title, [get_full_name $start] at [format %.1f [rise $start arrival]] ps"
  puts [format "  %-34s %-22s %-13s %7s %7s %7s | %5s %7s %7s %7s  %s" \
    cell master "x y um" "in ps" "out ps" "cell" fanout "wire um" "wire ps" "load ps" layers]
  set cells 0.0
  set wires 0.0
  foreach row [lreverse $rows] {
    lassign $row kind name master location in out cell_delay net fanout length layers wire_delay load_slew
    set number {{value} {expr {$value eq "" ? "-" : [format %.1f $value]}}}
    puts [format "  %-34s %-22s %-13s %7s %7s %7s | %5d %7.1f %7.1f %7.1f  %s" \
      $name $master $location [apply $number $in] [apply $number $out] [apply $number $cell_delay] \
      $fanout $length $wire_delay $load_slew $layers]
    if {$cell_delay ne ""} { set cells [expr {$cells + $cell_delay}] }
    set wires [expr {$wires + $wire_delay}]
  }
  puts [format "  cells %.1f ps, wires %.1f ps" $cells $wires]
}

# Find the latest partition clock pin, and the top's latest register on
# each side of the spine's centre
set partition_pins [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
set latest_pin ""
foreach partition $partition_pins {
  set pin [get_pins $partition/clk]
  puts [format "clock trunk: %s/clk at %.1f ps, slew %.1f ps" $partition [rise $pin arrival] [rise $pin slew]]
  if {$latest_pin eq "" || [rise $pin arrival] > [rise $latest_pin arrival]} {
    set latest_pin $pin
  }
}
set xs {}
foreach partition $partition_pins {
  lassign [[[$block findInst $partition] findITerm clk] getAvgXY] found x y
  lappend xs $x
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set latest {}
set top_sum 0.0
set top_count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[string match u_bank* [get_full_name $cell]]} continue
  if {[regexp {(^|/)spare_\d+_sdfh$} [get_full_name $cell]]} continue
  set arrival [rise $pin arrival]
  if {$arrival eq ""} {
    puts "clock trunk: FAIL, no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set top_sum [expr {$top_sum + $arrival}]
  incr top_count
  lassign [[[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  if {![dict exists $latest $side] || $arrival > [lindex [dict get $latest $side] 0]} {
    dict set latest $side [list $arrival $pin]
  }
}

set pin_sum 0.0
foreach partition $partition_pins {
  set pin_sum [expr {$pin_sum + [rise [get_pins $partition/clk] arrival]}]
}
puts [format "clock trunk: partition clock pins' mean %.1f ps, top's %d registers' mean %.1f ps, latest %.1f ps" \
  [expr {$pin_sum / [llength $partition_pins]}] $top_count [expr {$top_sum / $top_count}] \
  [tcl::mathfunc::max {*}[lmap {side entry} $latest {lindex $entry 0}]]]

trunk_table "farthest partition clock pin" $latest_pin
foreach side {east west} {
  if {[dict exists $latest $side]} {
    trunk_table "latest register of the top, $side of the centre" [lindex [dict get $latest $side] 1]
  }
}
