# Hold delay at the ports of the top level
#
# Most input ports reach their capture register through a mux that also
# takes a long enable, such as fill_valid for the 256 fill data registers.
# Hold delay at the register's data pin slows the enable too, and took up
# to 170 ps of the port budgets. The delay goes behind the port's buffer
# instead, where only the short branch passes, and hold repair is kept off
# the data pins that have little setup slack.

# Pad each input port whose branch misses the hold target, where its setup
# slack allows, with hold buffers behind the port's buffer. The stage names
# the pads apart from those of an earlier stage.
proc pad_port_hold {stage buffer_cell hold_target pad_ps pad_setup_ps setup_keep} {
  set pads 0
  set ports 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} continue
    set port_net [get_nets -quiet -of_objects $port]
    if {$port_net eq ""} continue
    foreach load [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
      set cell [get_property $load instance]
      if {![string match BUF* [get_property $cell ref_name]]} continue
      if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} continue
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set hold [get_property $output slack_min]
      set setup [get_property $output slack_max]
      if {![string is double -strict $hold] || $hold >= $hold_target} continue
      set count [expr {int(ceil(($hold_target - $hold) / $pad_ps))}]
      if {$setup - $count * $pad_setup_ps < $setup_keep} continue
      set net [get_full_name [get_nets -of_objects $output]]
      set stem [string map {[ _ ] _} [get_full_name $port]]
      for {set pad 0} {$pad < $count} {incr pad} {
        set name ${stage}_${stem}_$pad
        insert_buffer -net $net -buffer_cell $buffer_cell -buffer_name hold_pad_$name -net_name hold_pad_net_$name
        incr pads
      }
      incr ports
    }
  }
  puts "hold pads: $pads pads behind the buffers of $ports input ports"
}

# Hold repair in rounds, each with a setup margin (the first of
# setup_margins, then the next, and last the flow's own): the repair puts a
# hold buffer only where the loads that it delays keep that much setup
# slack. The first rounds can only use the short path's own branch, ahead
# of where it joins a setup-critical cone, so the delay lands there; the
# last round takes what is left at the flow's margin. In release 1.2 a
# single round at 30 ps left 239 hold buffers on the top's 100 worst setup
# paths, six of them (231 ps at SS) inside the splitter's mask logic. The
# command reads ::hold_setup_margin.
proc repair_hold_by_margins {setup_margins final_margin command} {
  foreach margin [concat $setup_margins [list $final_margin]] {
    set ::hold_setup_margin $margin
    set saved $::env(SETUP_SLACK_MARGIN)
    set ::env(SETUP_SLACK_MARGIN) $margin
    puts "hold pads: hold repair keeping $margin ps of setup slack"
    uplevel #0 $command
    set ::env(SETUP_SLACK_MARGIN) $saved
  }
}

# Hold delay on the short path's own branch: for each end under the hold
# target, walk its fastest path back from the end and buffer the input pin
# nearest the end whose setup slack can pay for the buffer (setup_keep and
# pad_setup_ps at the slow corner for each buffer), with a buffer that
# drives that pin alone. The endpoint's own pin, where the long and the
# short paths meet, is left alone, so a setup-critical cone takes no delay.
# One buffer for each end and round; the paths are timed again between
# rounds. Ends with no such pin are left to the repair that follows.
proc repair_hold_on_branches {hold_target setup_keep pad_setup_ps buffer_cell rounds} {
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set chosen {}
    set missed 0
    foreach path $paths {
      set points [get_property $path points]
      set last [expr {[llength $points] - 1}]
      set found ""
      for {set i [expr {$last - 1}]} {$i > 0} {incr i -1} {
        set pin [get_property [lindex $points $i] pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} continue
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < $setup_keep + $pad_setup_ps} continue
        set found $pin
        break
      }
      if {$found eq ""} {
        incr missed
        continue
      }
      dict set chosen [get_full_name $found] $found
    }
    if {![dict size $chosen]} break
    dict for {name pin} $chosen {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name hold_branch -net_name hold_branch_net
    }
    incr total [dict size $chosen]
    puts "hold pads: round $round, [llength $paths] ends under $hold_target ps, [dict size $chosen] branch buffers, $missed ends with no branch to spare"
  }
  puts "hold pads: $total hold buffers on the short paths' own branches"
}

# Take back hold buffers that the routed wires no longer need: on each path
# under setup_target of setup slack, the hold buffer (hold<N>, hold_pad_*,
# hold_branch*) whose removal keeps the most hold slack at its output,
# where that slack less the buffer's own fast delay stays at hold_margin or
# more. The flow's hold repair ran on estimated wires and clocks, and on the
# routed top the splitter's mask registers kept 37 to 53 ps of hold at FF
# behind three hold buffers, which cost their port paths about 100 ps of
# setup at SS. One buffer for each path and round, timed again between.
# Span (um) of the pins that a buffer's input and output nets join: its
# driver would drive all of them once the buffer is gone. Buffers whose
# nets span more than ::hold_trim_span stay: taken back on long wires, the
# first release 1.3 run left three pins over the 320 ps slew limit at SS.
set ::hold_trim_span 40.0
proc merged_span {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength [$net getBTerms]]} { return 1e9 }
  }
  if {[llength $xs] < 2} { return 0 }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

proc trim_hold_buffers {setup_target hold_margin rounds} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100000 -endpoint_path_count 1]
    set chosen {}
    foreach path $paths {
      set best ""
      set best_left -1e30
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_property $pin instance]]
        if {![regexp {^hold(\d+|_pad_|_branch)} $name] || [dict exists $chosen $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set input [get_pins -of_objects [get_property $pin instance] -filter "direction == input"]
        if {[merged_span $inst] > $::hold_trim_span} continue
        set hold [get_property $pin slack_min]
        if {![string is double -strict $hold]} continue
        set delay 0
        foreach edge {rise fall} {
          set out_arrival [get_property $pin arrival_min_$edge]
          set in_arrival [get_property $input arrival_min_$edge]
          if {[string is double -strict $out_arrival] && [string is double -strict $in_arrival]} {
            set delay [expr {max($delay, $out_arrival - $in_arrival)}]
          }
        }
        set left [expr {$hold - $delay}]
        if {$left >= $hold_margin && $left > $best_left} {
          set best $name
          set best_left $left
        }
      }
      if {$best ne ""} { dict set chosen $best 1 }
    }
    if {![dict size $chosen]} break
    remove_buffers {*}[dict keys $chosen]
    incr removed [dict size $chosen]
    puts "hold pads: round $round, [llength $paths] ends under $setup_target ps of setup, [dict size $chosen] hold buffers taken back"
  }
  puts "hold pads: $removed hold buffers taken back"
}
