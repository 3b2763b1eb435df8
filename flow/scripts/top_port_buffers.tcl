# Port buffers of the top level
#
# Sign-off asks for a buffer at every port that switches. Repair with a
# setup margin removed the input buffer of ftq_hit_way[1], so repair now
# removes no buffer, and the ports that had one are checked again after it.
proc port_buffer_list {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
      }
    }
    if {[llength $buffers]} {
      dict set ports [$bterm getName] $buffers
    }
  }
  return $ports
}

# Check that each port that had a buffer before repair still meets only buffers
proc check_port_buffers {ports} {
  set block [ord::get_db_block]
  set missing {}
  foreach port [dict keys $ports] {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend missing $port
        break
      }
    }
  }
  if {[llength $missing]} {
    error "port buffers: [llength $missing] ports lost their buffer in repair: [lrange $missing 0 9]"
  }
  puts "port buffers: [dict size $ports] ports keep their buffers"
}
