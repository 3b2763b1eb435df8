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

# Keep hold repair off the nets into register data pins with under
# setup_keep of setup slack, and return their names for release
proc keep_tight_data_nets {setup_keep} {
  set block [ord::get_db_block]
  set kept {}
  foreach pin [all_registers -data_pins] {
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup >= $setup_keep} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {[dict exists $kept $name]} continue
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch]} continue
    dict set kept $name 1
    set_dont_touch $net
  }
  puts "hold pads: [dict size $kept] register data nets under $setup_keep ps of setup slack kept from hold repair"
  return [dict keys $kept]
}

proc release_data_nets {names} {
  foreach name $names {
    unset_dont_touch [get_nets $name]
  }
}
