# SLVT on the port paths of the top level

# Swap the logic and buffers of the input ports' paths under slack_limit
# of setup slack to SLVT. Registers, clock gates and hold delay keep their
# flavour, and a swap keeps the footprint, so placement and wires stay.
proc port_paths_to_slvt {slack_limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  set ends [find_timing_paths -path_delay max -from [all_inputs] -slack_max $slack_limit \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $swapped $name] || [string match hold* $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DLL|ICG|TIE)} $master]} continue
      if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem flavour]} continue
      set slvt [$db findMaster ${stem}SL]
      if {$slvt eq "NULL"} continue
      $inst swapMaster $slvt
      dict set swapped $name $master
    }
  }
  puts "port vt: [dict size $swapped] cells on [llength $ends] port paths under $slack_limit ps to SLVT"
}
