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
