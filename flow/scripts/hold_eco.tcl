# Hold ECO of a routed level: the top, and the partition since release 1.3
#
# The flow repairs hold on estimated parasitics (placement, then global
# route). Detailed routing then moves the clock arrivals by a few ps: the
# partition's worst hold in release 1.2 was +4.2 ps in its own sign-off
# against the repair's 10 ps, on the fill_data ports into the fill entry
# registers, where the reference register and the capture register hang
# on different clock gates. This step repairs on the routed wires, as
# extracted, which sign-off judges.

puts "eco: hold in modes $::env(ECO_MODES), [file tail $::env(ECO_IN)] to [file tail $::env(ECO_OUT)]"

# Time every mode at both corners in one session, so that the hold buffers
# of one mode keep setup in the others. A scan flop's data pin keeps its
# hold check in shift, where ports' paths into it need delay that the same
# paths cannot spare for setup in func.
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set ::scenes {}
foreach mode $::env(ECO_MODES) {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend ::scenes ${mode}_$corner
  }
}
foreach mode $::env(ECO_MODES) {
  read_sdc -mode $mode $::env(ECO_SDC_DIR)/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Time the routed wires: extract, and read the parasitics back
proc report_scenes {when} {
  foreach scene $::scenes {
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $when $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
set stem [file rootname $::env(ECO_OUT)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_before.spef
read_spef ${stem}_before.spef
report_scenes before

# Keep repair off the clock tree and to the flow's cells
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set iterm [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match ICG* $master]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Note the pins of each net and the place of each cell, to find what the repair touches
remove_fillers
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before_pins {}
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}
set before_places {}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [$inst getLocation]
}

# Mend the clock pins whose slew at SS is over ECO_CLOCK_SLEW_PS with a
# stronger leaf buffer, which keeps them well inside the kit's 60 ps at TT.
# ECO_CLOCK_BUFFERS widens the choice at the top, where the tree builder's
# root buffers of the gated trees of fill receive and the east end drive
# gates directly, over up to 270 um of wire.
# A leaf that reaches gates far apart slows their edges most. The leaf's
# wires stay for the router to finish at the new pins: routed anew, the
# wire to the far gates came out longer and undid the gain.
set db [ord::get_db]
set leaf_sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
set buffer_pattern clkbuf_leaf*
if {[info exists ::env(ECO_CLOCK_BUFFERS)]} {
  set buffer_pattern $::env(ECO_CLOCK_BUFFERS)
}
set resized {}
set clock_pins [concat [all_registers -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]]
for {set round 0} {$round < 3} {incr round} {
  set leaves {}
  foreach pin $clock_pins {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_property $driver instance]
      if {[string match $buffer_pattern [get_full_name $cell]]} { dict set leaves [get_full_name $cell] 1 }
    }
  }
  if {![dict size $leaves]} break
  foreach name [dict keys $leaves] {
    set inst [$block findInst $name]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]
        || [lsearch $leaf_sizes $size] < 0} continue
    set next [lindex $leaf_sizes [expr {[lsearch $leaf_sizes $size] + 1}]]
    if {$next eq "" || [$db findMaster $next$flavour] eq "NULL"} continue
    unset_dont_touch [get_cells $name]
    $inst swapMaster [$db findMaster $next$flavour]
    set_dont_touch [get_cells $name]
    puts "eco: $name from $size to $next for the slew at its clock pins"
  }
}

# Give a clock pin that is still too slow a buffer of its own beside it,
# behind a driver of the largest size or one that ECO_CLOCK_BUFFERS leaves
# alone. The tree builder can leave a gate on a gated tree's root net,
# 280 um of wire from its BUFx24, or on a hand-built register root's net.
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(ECO_CLOCK_SLEW_PS)} continue
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set flavour _ASAP7_75t_L
  regexp {(_ASAP7_75t_[A-Z]+)$} [get_property [get_property $driver instance] ref_name] -> flavour
  set load [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$load findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y

  # Clock gates and the tree's nets are held; free them for the insertion
  set net [$iterm getNet]
  set held_load [$load isDoNotTouch]
  set held_net [$net isDoNotTouch]
  $load setDoNotTouch 0
  $net setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell BUFx12f$flavour -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_slew -net_name clknet_slew]
  $load setDoNotTouch $held_load
  $net setDoNotTouch $held_net
  [$iterm getNet] setDoNotTouch $held_net
  set_dont_touch $buffer
  puts [format "eco: clock buffer %s (BUFx12f%s) before %s, %.1f ps behind %s" [get_full_name $buffer] $flavour \
    [get_full_name $pin] $slew [get_full_name [get_property $driver instance]]]
}

# Repair hold, with the flow's layers and capacity for the routes to come
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Port paths still under the setup margin at SLVT, then the ports' short
# branches padded for hold, then hold repair of the rest
# (the top alone: ECO_PORT_SLVT_SLACK set)
set ::eco_ports [info exists ::env(ECO_PORT_SLVT_SLACK)]
source [file join [file dirname [info script]] top_port_vt.tcl]
source [file join [file dirname [info script]] top_hold_pads.tcl]
if {$::eco_ports} {
  port_paths_to_slvt $::env(ECO_PORT_SLVT_SLACK)
  pad_port_hold eco $::env(HOLD_BUF_CELL) [expr {$::env(ECO_HOLD_MARGIN) + $::env(HOLD_PAD_PS) / 2.0}] \
    $::env(HOLD_PAD_PS) $::env(HOLD_PAD_SETUP_PS) $::env(HOLD_PAD_SETUP_KEEP)
}
# The branch step keeps HOLD_BRANCH_SETUP_KEEP of setup where the level
# sets it (the top), else the flow's margin (the partition)
if {[info exists ::env(HOLD_BRANCH_SETUP_KEEP)]} {
  set branch_setup_keep $::env(HOLD_BRANCH_SETUP_KEEP)
} else {
  set branch_setup_keep $::env(SETUP_SLACK_MARGIN)
}
repair_hold_on_branches $::env(ECO_HOLD_MARGIN) $branch_setup_keep $::env(HOLD_PAD_SETUP_PS) $::env(HOLD_BUF_CELL) 12
set hold_repair "repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin \$::hold_setup_margin -verbose"
repair_hold_by_margins $::env(HOLD_KEEP_SETUP) $::env(SETUP_SLACK_MARGIN) $hold_repair

# Hold delay on paths that the ports share cost their setup: swap those
# still under the margin once more, and mend the hold that this takes
if {$::eco_ports} {
  port_paths_to_slvt $::env(ECO_PORT_SLVT_SLACK)
  repair_hold_by_margins $::env(HOLD_KEEP_SETUP) $::env(SETUP_SLACK_MARGIN) $hold_repair
}

# Take back the hold buffers that setup-critical paths carry where hold
# no longer needs them, on the routed wires (the top: 60 ps of setup,
# twice the flow's margin), and mend what that leaves
if {[info exists ::env(ECO_TRIM_SETUP)]} {
  trim_hold_buffers $::env(ECO_TRIM_SETUP) [expr {$::env(ECO_HOLD_MARGIN) + 2}] 6
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}

# Mend the few slew misses that routed wires left by a stronger driver of
# the same function. Repair of the whole design on routed parasitics
# buffered 6,000 nets over the partitions for their edges' slew.
set sizes {x1 x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f}
for {set round 0} {$round < 4} {incr round} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_property $driver instance]] 1
    }
  }
  if {![dict size $drivers]} break
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    if {![regexp {^(.+)(x[0-9]+[a-z]*)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> family size flavour]} continue
    set stronger ""
    foreach bigger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      set master [$db findMaster $family$bigger$flavour]
      if {$master ne "NULL"} {
        set stronger $master
        break
      }
    }
    if {$stronger eq ""} continue
    puts "eco: $name from [[$inst getMaster] getName] to [$stronger getName] for slew"
    $inst swapMaster $stronger
    dict set resized $name 1
  }
}
detailed_placement

# Take the wires off every net whose pins changed or moved, and route them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne [$inst getLocation]
      || [dict exists $resized $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# Fill the rows again and join the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result. A pin still over the slew or load limit on the routed
# wires is a long net that a stronger driver did not mend (in the first
# release 1.3 run, 160 um runs along the spine from a BUFx6f): put a
# repeater at the middle of the wire from its driver, route the two halves
# again and time it again, up to two rounds.
proc slew_and_load_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin ne ""} { dict set pins [get_full_name $pin] $pin }
  }
  return $pins
}
for {set round 0} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${stem}.spef
  read_spef ${stem}.spef
  set misses [slew_and_load_misses]
  if {![dict size $misses] || $round == 2} break
  remove_fillers
  global_route -start_incremental
  set repeated {}
  dict for {name pin} $misses {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} continue
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x0 y0
    if {[get_property $pin direction] eq "output"} {
      # a driver over its load limit: repeat towards its farthest load
      set far ""
      set far_distance -1
      foreach iterm [$db_net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $far_distance} {
          set far_distance $distance
          set far $iterm
        }
      }
      if {$far eq ""} continue
      set load_pin [get_pins [[$far getInst] getName]/[[$far getMTerm] getName]]
      lassign [$far getAvgXY] found x1 y1
    } else {
      set load_pin $pin
      set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
      lassign [$iterm getAvgXY] found x1 y1
    }
    if {[dict exists $repeated [get_full_name $load_pin]]} continue
    dict set repeated [get_full_name $load_pin] 1
    set buffer [insert_buffer -buffer_cell $::env(ECO_REPEATER) -load_pins $load_pin \
      -location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]] \
      -buffer_name eco_repeater -net_name eco_repeater_net]
    set wire [$db_net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: repeater [get_full_name $buffer] ($::env(ECO_REPEATER)) before [get_full_name $load_pin] on [get_full_name $net]"
  }
  if {![dict size $repeated]} break
  set places {}
  foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  puts "eco: [dict size $repeated] repeaters, $moved cells moved by legalization, their nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt -or_seed $::env(OR_SEED) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
report_scenes after
puts "eco: [dict size $misses] slew and load misses left"
write_db $::env(ECO_OUT)
