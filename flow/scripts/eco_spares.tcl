# Metal-only ECO from spare cells

puts "eco: [llength $::env(ECO_EDITS)] edits on $::env(ECO_BASE_DB)"
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note the place of every instance and the pins of every net
proc instance_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before_places [instance_places $block]
set before_pins {}
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}

# Edit commands for the files in ECO_EDITS. Names are given as in the RTL's
# hierarchy, without the escapes that the database may hold.
proc plain {name} {
  string map {\\ {}} $name
}

proc eco_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain [$inst getName]] eq $name} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] instances named $name" }
  return [lindex $found 0]
}

# A register keeps its RTL name with the suffix that synthesis gives its kind
proc eco_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [plain [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$_" $inst_name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
  set master [[[lindex $found 0] getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} { error "eco: $name is a $master, not a register" }
  return [lindex $found 0]
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    if {![$iterm isOutputSignal]} { error "eco: input [$inst getName]/$pin has no net" }
    set net [odb::dbNet_create [ord::get_db_block] [format "eco_%s_%s" [plain [$inst getName]] $pin]]
    eco_connect $inst $pin $net
  }
  return $net
}

# An input port's signal behind its buffers, so that the port keeps one load
proc eco_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  puts "eco: port $name read from net [$net getName]"
  return $net
}

# Input pins that a net drives, as instance and pin
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return $loads
}

# Free spares of the given kinds (inv1, nand2, ...), all from the cluster
# nearest a cell that has them. A spare is free while its output has no net.
set ::eco_taken {}
proc eco_spares {near kinds} {
  set box [$near getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z0-9]+?)(_\d+)?$} $name -> cluster kind] || [dict exists $::eco_taken $name]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { dict lappend clusters $cluster $kind $inst }
  }
  set best ""
  set best_distance inf
  dict for {cluster free} $clusters {
    set picked {}
    set distance 0
    foreach kind $kinds {
      set found ""
      foreach {free_kind inst} $free {
        if {$free_kind eq $kind && [lsearch $picked $inst] < 0} {
          set found $inst
          break
        }
      }
      if {$found eq ""} {
        set picked ""
        break
      }
      lappend picked $found
      set spare_box [$found getBBox]
      set distance [expr {max($distance, abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x)
                                        + abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $y))}]
    }
    if {$picked ne "" && $distance < $best_distance} {
      set best $picked
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no cluster has free spares of kinds $kinds" }
  foreach inst $best {
    dict set ::eco_taken [$inst getName] 1
  }
  puts [format "eco: %s for %s, at most %.1f um away" [lmap inst $best {$inst getName}] \
    [plain [$near getName]] [expr {$best_distance / double($::dbu)}]]
  return $best
}

# Move a pin to a net. Spares and revision cells are dont_touch, as are
# their tie nets, and the database refuses to connect them until that is
# lifted; it is set again once the edits are in.
set ::eco_lifted {}
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::eco_lifted $object
    }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  puts "eco: [plain [$inst getName]]/$pin from [expr {$old eq "NULL" ? "-" : [$old getName]}] to [$net getName]"
}

# Apply the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach edit $::env(ECO_EDITS) {
  puts "eco: edit [file tail $edit]"
  source $edit
}
foreach object $::eco_lifted {
  $object setDoNotTouch 1
}

# Check that no instance was added, removed, moved or resized
if {[instance_places $block] ne $before_places} {
  error "eco: the edits changed the instances"
}

# Route again every net whose pins changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
if {![llength $touched]} { error "eco: the edits changed no net" }
puts "eco: [llength $touched] nets routed again: [lsort $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# Check the routes: the router's report stays empty when no marker is left,
# and every touched net with a load has wires
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {![file exists $report]} { error "eco: the router wrote no report" }
set channel [open $report]
set markers [llength [lsearch -all -not [split [read $channel] \n] {}]]
close $channel
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "eco: $markers lines of routing markers, [llength $unrouted] touched nets without wires"
if {$markers || [llength $unrouted]} {
  error "eco: routing left $markers markers and [llength $unrouted] open nets"
}
if {[instance_places $block] ne $before_places} {
  error "eco: routing changed the instances"
}

# Keep the result as the fill stage's database, for the final stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
