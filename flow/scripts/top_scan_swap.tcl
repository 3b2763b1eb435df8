# Scan flop swap of the top level

set block [ord::get_db_block]
set db [ord::get_db]

# Swap every plain rising-edge flop of the top for the scan flop of the
# same size and Vt, under the same name and on the same nets. Both keep
# the inverse of their data on QN, so the function is unchanged while the
# scan enable is low. The partitions bring their own scan flops.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan eq "NULL"} {
      error "scan swap: no scan twin for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "scan swap: [llength $plain] sequential cells have no scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops swapped"

# Tie the scan enable to each scan flop and to the test pin of every
# clock gate that synthesis inferred, whose test pin it tied low. The
# gates of the source already have theirs on the scan enable.
set scan_enable [[$block findBTerm tst_scan_en] getNet]
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    [$inst findITerm SE] connect $scan_enable
  } elseif {[string match ICG* $master]} {
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL"} {
      error "scan swap: clock gate [$inst getName] has an open test pin"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        dict set ties [[$iterm getInst] getName] [$iterm getInst]
        $test_pin disconnect
        $test_pin connect $scan_enable
      }
    }
  }
}
puts "scan swap: test pins of clock gates moved from [dict size $ties] ties to the scan enable"

# Remove the tie cells that now drive nothing
foreach inst [dict values $ties] {
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
