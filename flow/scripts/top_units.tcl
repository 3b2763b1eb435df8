# Members of the top's unit regions (Floorplan and budgets, section Unit
# placement)
#
# A unit's registers join its group by their names, and a cell joins when
# all of its loads are the unit's members or its ports: the logic that
# serves the unit alone, and the port buffers of the unit's pin edge. Cells
# that serve several units stay free. Called when the regions are made,
# and again once the flow has buffered the ports.

proc unit_patterns {plan} {
  set patterns [dict create \
    split {^u_split\.} \
    csr   {^u_(csr|bist)\.} \
    fill  {^u_fill\.} \
    east  {^u_reasm\.(u_east|u_retbuf)\.}]
  # TOP_UNIT_PLAN places the window queue and the reassembly pointer: east
  # (with the window stages) or west (with the splitter, as in release 1.2)
  if {$plan eq "east"} {
    dict set patterns east {^u_reasm\.}
  } elseif {$plan eq "west"} {
    dict set patterns split {^u_(split|reasm\.u_winq)\.|^u_reasm\.[^u]}
  } else {
    error "units: TOP_UNIT_PLAN is $plan, not east or west"
  }
  return $patterns
}

# Ports of each unit's pin edge
proc unit_ports {} {
  dict create split {ftq_*} east {dec_*} fill {fill_*} csr {axi_* tst_bist_*}
}

proc port_unit {name} {
  dict for {unit patterns} [unit_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $unit }
    }
  }
  return ""
}

# The unit whose members or ports take every load of a cell, or ""
proc sole_unit {inst} {
  set unit ""
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      set load_unit [port_unit [$bterm getName]]
      if {$load_unit eq "" || ($unit ne "" && $load_unit ne $unit)} { return "" }
      set unit $load_unit
      incr loads
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      # The partitions' fill pins count as fill receive's, so that the
      # broadcast's drivers stand in its region and not at the die's middle
      if {[[[$load getInst] getMaster] isBlock] && [string match fill_* [[$load getMTerm] getName]]} {
        if {$unit ne "" && $unit ne "fill"} { return "" }
        set unit fill
        incr loads
        continue
      }
      set group [[$load getInst] getGroup]
      if {$group eq "NULL"} { return "" }
      set load_unit [regsub {^unit_} [$group getName] {}]
      if {[string match slot_* $load_unit]} { return "" }
      if {$unit ne "" && $load_unit ne $unit} { return "" }
      set unit $load_unit
      incr loads
    }
  }
  expr {$loads > 0 ? $unit : ""}
}

# The slot data buses: the logic from each partition's slot_rdata pins to
# the window stages' bus registers, which qualifies each partition's slot
# and ORs the partitions of a row together. A cell of it joins the column
# region (slot_K) of the easternmost partition in its fan-in, so that the
# OR chain runs east along the spine's edges as the data flows, and each
# cut carries the two buses once (2 x 276 nets), not the slots of every
# partition west of it. Left free, the placer drew the whole bus logic to
# its registers in the east end, and 1,656 slot nets crossed the cut
# between columns 2 and 3.
proc join_slot_buses {block groups} {
  set columns {}
  set front {}
  foreach bank {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_bank$bank]
    foreach iterm [$inst getITerms] {
      if {![string match slot_rdata* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      lappend front [list [$iterm getNet] [expr {$bank / 2}]]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net column
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDFH|DFF|DLL|DHL|ICG)} [$master getName]]} continue
        set name [$inst getName]
        if {[dict exists $columns $name] && [dict get $columns $name] >= $column} continue
        dict set columns $name $column
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $column]
          }
        }
      }
    }
    set front $next
  }
  set counts {0 0 1 0 2 0 3 0}
  dict for {name column} $columns {
    set inst [$block findInst $name]
    if {[$inst getGroup] ne "NULL"} continue
    [dict get $groups slot_$column] addInst $inst
    dict incr counts $column
  }
  puts "units: slot bus cells by column [join [lmap {column count} $counts {format %d:%d $column $count}] {, }]"
}

proc join_units {block plan} {
  set groups {}
  foreach group [$block getGroups] {
    dict set groups [regsub {^unit_} [$group getName] {}] $group
  }
  join_slot_buses $block $groups
  # By name
  set named 0
  set patterns [unit_patterns $plan]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set name [$inst getName]
    # The slot bus registers of the window stages join last, so that the
    # OR buses that feed them stay free
    if {[regexp {^u_reasm\.u_east\.(even|odd)_slot} $name]} continue
    dict for {unit pattern} $patterns {
      if {[regexp $pattern $name]} {
        [dict get $groups $unit] addInst $inst
        incr named
        break
      }
    }
  }
  # By loads, registers, latches and ties aside
  set joined 0
  for {set round 0} {$round < 24} {incr round} {
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getGroup] ne "NULL"} continue
      if {[regexp {^(SDFH|DFF|DLL|DHL|TIE|TAP|FILL|DECAP)} [$master getName]]} continue
      set unit [sole_unit $inst]
      if {$unit ne ""} {
        [dict get $groups $unit] addInst $inst
        incr count
      }
    }
    incr joined $count
    if {!$count} break
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp {^u_reasm\.u_east\.(even|odd)_slot} [$inst getName]]} {
      [dict get $groups east] addInst $inst
      incr named
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {unit group} $groups {
    set count 0
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
    puts [format "units: %s %d cells, %.0f um2" $unit $count $area]
  }
  puts "units: plan $plan, $named cells joined by name and $joined by their loads"
}
