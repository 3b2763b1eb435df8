# Spare cells of a routed level

set db_file $::env(CHECK_DB)
set record_file [file join [file dirname $db_file] spares.txt]
if {[info exists ::env(SPARE_RECORD)]} {
  set record_file $::env(SPARE_RECORD)
}
set cluster_target [expr {[info exists ::env(SPARE_CLUSTERS)] ? $::env(SPARE_CLUSTERS) : ""}]
set revision_bits [expr {[info exists ::env(SPARE_REVISION_BITS)] ? $::env(SPARE_REVISION_BITS) : 0}]
puts "spares: $db_file, record $record_file"

set kinds {inv1_0 inv1_1 inv4 buf2 buf4 nand2_0 nand2_1 nor2_0 nor2_1 aoi21 oai21 ao22 xor2 sdfh}

# Differences from the record, and breaches of the spares' own rules
set differences {}
set breaches {}
proc differ {text} {
  lappend ::differences $text
}
proc breach {text} {
  lappend ::breaches $text
}

# Tell a recorded cell's role from its name
proc role {name} {
  if {[regexp {^spare_\d+_tie_[01]$} $name]} { return tie }
  if {[regexp {^spare_\d+_(\w+)$} $name -> kind] && $kind in $::kinds} { return spare }
  if {[regexp {u_rev_(hi|lo)$} $name]} { return revision }
  if {[string match spare_* $name]} { return unknown_spare }
  return ""
}

# Read the record; a line that is not understood fails the check
if {[catch {open $record_file} channel]} {
  puts "spares: FAIL, no record $record_file"
  exit 1
}
set clusters {}
set record_cells {}
set record_pins {}
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} continue
  set kind [lindex $fields 0]
  if {$kind eq "cluster" && [llength $fields] == 4
      && [string is integer -strict [lindex $fields 1]] && [string is integer -strict [lindex $fields 2]]
      && [string is integer -strict [lindex $fields 3]]} {
    dict set clusters [lindex $fields 1] [lrange $fields 2 3]
  } elseif {$kind eq "cell" && [llength $fields] == 7
      && [string is integer -strict [lindex $fields 3]] && [string is integer -strict [lindex $fields 4]]} {
    lassign $fields - name master x y orient status
    if {[role $name] in {"" unknown_spare}} {
      puts "spares: FAIL, record line $number names a cell that is no spare, spare tie or revision cell: $line"
      exit 1
    }
    dict set record_cells $name [list $master $x $y $orient $status]
  } elseif {$kind eq "pin" && [llength $fields] == 4} {
    lassign $fields - name pin net
    if {![dict exists $record_cells $name]} {
      puts "spares: FAIL, record line $number gives a pin of an unrecorded cell: $line"
      exit 1
    }
    dict set record_pins $name $pin $net
  } else {
    puts "spares: FAIL, record line $number not understood: $line"
    exit 1
  }
}
close $channel
if {[file exists $db_file] && [file mtime $record_file] > [file mtime $db_file]} {
  puts "spares: the record is newer than the database, so they may come from different runs"
}

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# Sort the database's cells into spares, spare ties, revision cells,
# registers and the rest of the standard cells
set spares {}
set ties {}
set revisions {}
set registers {}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  switch [role $name] {
    spare { lappend spares $inst }
    tie { lappend ties $inst }
    revision { lappend revisions $inst }
    unknown_spare { breach "$name is named as a spare but is no kind of spare" }
  }
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(SDF|DFF)} $master_name] && [role $name] eq ""} {
    lappend registers $inst
  }
}
puts "spares: $design, [llength $spares] spare cells, [llength $ties] spare ties, [llength $revisions] revision cells in the database"
if {![llength $spares]} {
  puts "spares: FAIL, no spare cells in $db_file"
  exit 1
}

# Compare every recorded cell with the database: master, place,
# orientation, status and the net on each pin
set recorded_spares 0
set recorded_revisions 0
foreach {name entry} $record_cells {
  lassign $entry master x y orient status
  switch [role $name] {
    spare - tie { incr recorded_spares }
    revision { incr recorded_revisions }
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    differ "$name is recorded but not in the database"
    continue
  }
  set found_master [[$inst getMaster] getName]
  if {$found_master ne $master} {
    differ "$name is $found_master, recorded $master"
  }
  lassign [$inst getLocation] found_x found_y
  if {$found_x != $x || $found_y != $y} {
    differ "$name at ($found_x, $found_y), recorded ($x, $y)"
  }
  if {[$inst getOrient] ne $orient} {
    differ "$name in [$inst getOrient], recorded $orient"
  }
  set found_status [$inst getPlacementStatus]
  if {$found_status ne $status} {
    differ "$name is $found_status, recorded $status"
  }
  if {$found_status ni {FIRM LOCKED}} {
    breach "$name is $found_status, neither FIRM nor LOCKED"
  }
  set pins [expr {[dict exists $record_pins $name] ? [dict get $record_pins $name] : {}}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    if {[dict exists $pins $pin]} {
      if {$net ne [dict get $pins $pin]} {
        differ "$name/$pin on $net, recorded [dict get $pins $pin]"
      }
      dict unset pins $pin
    } elseif {$net ne "-"} {
      differ "$name/$pin on $net, not in the record"
    }
  }
  foreach pin [dict keys $pins] {
    differ "$name/$pin is recorded but $found_master has no such pin"
  }
}

# Every spare and revision cell in the database must be in the record
foreach inst [concat $spares $ties $revisions] {
  if {![dict exists $record_cells [$inst getName]]} {
    differ "[$inst getName] ([[$inst getMaster] getName]) is not in the record"
  }
}
if {$cluster_target ne "" && [dict size $clusters] != $cluster_target} {
  differ "[dict size $clusters] clusters recorded, $cluster_target set"
}
if {$recorded_revisions != 2 * $revision_bits} {
  differ "$recorded_revisions revision cells recorded, [expr {2 * $revision_bits}] for $revision_bits bits"
}

# Ties: every spare input on a net of its own cluster's tie cell, every
# spare output open, and each tie net holding exactly the recorded pins
proc pin_set {net} {
  set found {}
  foreach iterm [$net getITerms] {
    lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $found
}
set record_nets {}
foreach {name pins} $record_pins {
  foreach {pin net} $pins {
    if {$net ne "-"} {
      dict lappend record_nets $net "$name/$pin"
    }
  }
}
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}
set tied_inputs 0
set open_outputs 0
foreach inst $spares {
  set name [$inst getName]
  regexp {^spare_(\d+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        breach "$name/[$mterm getName] drives [$net getName]; spare outputs stay open"
      } else {
        incr open_outputs
      }
    } elseif {$net eq "NULL" || ![regexp "^spare_${cluster}_tie_\[01\]$" [tie_driver $net]]} {
      breach "$name/[$mterm getName] ([$mterm getSigType]) is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not driven by a tie of cluster $cluster"
    } else {
      incr tied_inputs
    }
  }
}
set tie_nets 0
foreach inst [concat $ties $revisions] {
  set name [$inst getName]
  set output [$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    if {![regexp {u_rev_hi$} $name]} {
      breach "$name drives no net"
    }
    continue
  }
  set net [$output getNet]
  # A revision bit's low tie feeds the read logic, which the record leaves
  # out: only its driver is compared, and a buffer or inverter among its
  # loads fails, since only repair would put one there
  if {[regexp {u_rev_lo$} $name]} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        differ "revision net [$net getName] feeds [$load getName] ([[$load getMaster] getName])"
      }
    }
    continue
  }
  incr tie_nets
  set found [pin_set $net]
  set wanted [lsort [expr {[dict exists $record_nets [$net getName]] ? [dict get $record_nets [$net getName]] : {}}]]
  if {$found ne $wanted || [llength [$net getBTerms]]} {
    set added [lmap pin $found {if {$pin in $wanted} continue; set pin}]
    set lost [lmap pin $wanted {if {$pin in $found} continue; set pin}]
    differ "tie net [$net getName] has [llength $found] pins, recorded [llength $wanted]; added [lrange $added 0 3], lost [lrange $lost 0 3][expr {[llength [$net getBTerms]] ? ", and a port" : ""}]"
  }
}
set kept 0
foreach inst [concat $spares $ties] {
  if {[$inst isDoNotTouch]} { incr kept }
}
puts "spares: $tied_inputs spare inputs tied by their cluster's tie cells, $open_outputs outputs open, $tie_nets tie nets compared pin by pin"
puts "spares: [dict size $record_cells] cells recorded ($recorded_spares spare and tie, $recorded_revisions revision), $kept of [expr {[llength $spares] + [llength $ties]}] spare and tie cells dont_touch"

# Each cluster holds the whole mix and its two ties, and has a recorded centre
set members {}
foreach inst [concat $spares $ties] {
  regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind
  dict lappend members $cluster $kind
}
foreach cluster [lsort [dict keys $members]] {
  set lacking {}
  foreach kind [concat $kinds tie_0 tie_1] {
    if {$kind ni [dict get $members $cluster]} { lappend lacking $kind }
  }
  if {[llength $lacking]} {
    breach "cluster $cluster lacks $lacking"
  }
  if {![dict exists $clusters [scan $cluster %d]]} {
    breach "cluster $cluster has no recorded centre"
  }
}

# Mix, count and area of the spares against the level's standard cells
# (fill, decap, taps, macros and partitions left out; spares counted in)
set mix {}
set spare_area 0.0
foreach inst [concat $spares $ties] {
  set master [$inst getMaster]
  regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind
  regsub {_[01]$} $kind {} kind
  dict incr mix "$kind [regsub {_ASAP7_75t_.*} [$master getName] {}]"
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set parts {}
foreach key [lsort [dict keys $mix]] {
  lappend parts "[lindex $key 0] [dict get $mix $key] ([lindex $key 1])"
}
puts "spares: mix [join $parts {, }]"
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d clusters, %d spare cells and %d ties, %.2f um2, %.2f%% of %.1f um2 in %d standard cells (%.2f%% of the %.1f um2 without them)" \
  [dict size $clusters] [llength $spares] [llength $ties] $spare_area $share $cell_area $cell_count \
  [expr {100.0 * $spare_area / ($cell_area - $spare_area)}] [expr {$cell_area - $spare_area}]]

# Distance from each register to its nearest cluster, Manhattan, from the
# register's centre to the centre of the cluster's placed cells
set centres {}
foreach inst [concat $spares $ties] {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set cluster_points {}
foreach cluster [lsort [dict keys $centres]] {
  set points [dict get $centres $cluster]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend cluster_points [list $cluster [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set distances {}
set served {}
set far_register ""
set far_cluster ""
set far_distance -1
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best inf
  foreach point $cluster_points {
    lassign $point cluster cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    if {$distance < $best} {
      set best $distance
      set nearest $cluster
    }
  }
  lappend distances $best
  dict lappend served $nearest $best
  if {$best > $far_distance} {
    set far_distance $best
    set far_register [$inst getName]
    set far_cluster $nearest
  }
}
if {![llength $distances]} {
  breach "no registers to measure"
} else {
  foreach point $cluster_points {
    lassign $point cluster cx cy
    set nearby [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : {}}]
    puts [format "spares:   cluster %s at (%.2f, %.2f) um, nearest to %d registers, farthest %.2f um" $cluster \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $nearby] [tcl::mathfunc::max 0 {*}$nearby]]
  }
  # Nearest-rank percentile
  set sorted [lsort -real $distances]
  set rank [expr {int(ceil(0.95 * [llength $sorted])) - 1}]
  set sum 0.0
  foreach distance $sorted { set sum [expr {$sum + $distance}] }
  puts [format "spares: register to nearest cluster over %d registers: largest %.2f um (%s to cluster %s), 95th percentile %.2f um, mean %.2f um" \
    [llength $sorted] $far_distance $far_register $far_cluster [lindex $sorted $rank] [expr {$sum / [llength $sorted]}]]
}

# Verdict
foreach {title items} [list "differs from the record" $differences "breaks a spare rule" $breaches] {
  foreach text [lrange $items 0 19] {
    puts "spares:   $title: $text"
  }
  if {[llength $items] > 20} {
    puts "spares:   $title: [expr {[llength $items] - 20}] more"
  }
}
if {[llength $differences] || [llength $breaches]} {
  puts "spares: FAIL, $design: [llength $differences] differences from the record, [llength $breaches] breaches of the spare rules"
  exit 1
}
puts "spares: PASS, $design keeps its [expr {[llength $spares] + [llength $ties]}] spare cells and [llength $revisions] revision cells as recorded"
