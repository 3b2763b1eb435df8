# Scan chain trace of a netlist

set top $::env(SCAN_TOP_MODULE)
set chain_count $::env(SCAN_CHAINS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the netlists, flattened
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  puts "scan trace: reading $netlist"
  read_verilog $netlist
}
suppress_message ORD 2011
link_design $top
set block [ord::get_db_block]

# Chain elements that a net reaches, through buffers and inverters: the
# scan input of a flop, the data input of a lockup latch, or a scan output
# port. Each comes with the count of inverters on the way.
proc chain_successors {net inversions depth visited_name} {
  upvar $visited_name visited
  set found {}
  if {$depth > 100 || [info exists visited([$net getName])]} {
    return $found
  }
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^D[LH]L} $master] && $pin eq "D"} {
      lappend found [list latch $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set step [expr {[string match INV* $master] ? 1 : 0}]
      lappend found {*}[chain_successors $output [expr {$inversions + $step}] [expr {$depth + 1}] visited]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {tst_scan_out*} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

# Count the scan flops; spare flops (spare_*, also inside a partition)
# stay off the chains by design and are counted apart
set flops_in_design 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {(^|/)spare_\d+_[^/]*$} [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    incr flops_in_design
  }
}
puts "scan trace: [llength $spare_flops] spare flops, not counted as scan flops[expr {[llength $spare_flops] ? ": [lsort $spare_flops]" : ""}]"

# Follow each chain from its scan input to its scan output
set plusargs {}
set errors 0
set flops_on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "tst_scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan trace: FAIL, tst_scan_in\[$chain\] is missing or open"
    incr errors
    continue
  }
  set net [$port getNet]
  set flops 0
  set latches 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    array unset visited
    set successors [chain_successors $net 0 0 visited]
    if {[llength $successors] != 1} {
      set names [lmap item $successors {[lindex $item 1] getName}]
      puts "scan trace: FAIL, chain $chain reaches [llength $successors] chain elements from net [$net getName]: [lrange $names 0 5]"
      set end "broken"
      break
    }
    lassign [lindex $successors 0] kind element steps
    incr inversions $steps
    switch $kind {
      flop {
        if {[lsearch -exact $spare_flops [$element getName]] >= 0} {
          puts "scan trace: FAIL, chain $chain passes the spare flop [$element getName]"
          set end "broken"
          break
        }
        if {[info exists on_chain([$element getName])]} {
          puts "scan trace: FAIL, chain $chain passes [$element getName] a second time"
          set end "broken"
          break
        }
        set on_chain([$element getName]) $chain
        incr flops
        incr inversions
        set net [[$element findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$element findITerm Q] getNet]
      }
      port {
        set end [$element getName]
      }
    }
    if {$end eq "" && $net eq "NULL"} {
      puts "scan trace: FAIL, chain $chain ends at an open output after $flops flops"
      set end "broken"
    }
  }
  if {$end eq "broken"} {
    incr errors
    continue
  }
  if {$end ne "tst_scan_out\[$chain\]"} {
    puts "scan trace: FAIL, chain $chain from tst_scan_in\[$chain\] leaves at $end"
    incr errors
    continue
  }
  set inverting [expr {$inversions % 2}]
  puts [format "scan trace: chain %d, %d flops, %d lockup latches, %d inversions (%s)" \
    $chain $flops $latches $inversions [expr {$inverting ? "inverting" : "not inverting"}]]
  incr flops_on_chains $flops
  lappend plusargs "+length$chain=$flops" "+invert$chain=$inverting"
}

# Every scan flop lies on exactly one chain
puts "scan trace: $flops_on_chains of $flops_in_design scan flops on the chains"
if {$flops_on_chains != $flops_in_design} {
  puts "scan trace: FAIL, [expr {$flops_in_design - $flops_on_chains}] scan flops are on no chain"
  incr errors
}
if {$errors > 0} {
  puts "scan trace: FAIL, $errors errors"
  exit 1
}

set file [open $::env(SCAN_PLUSARGS) w]
puts $file [join $plusargs "\n"]
close $file
puts "scan trace: PASS, lengths in $::env(SCAN_PLUSARGS)"
