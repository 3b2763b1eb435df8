# Static IR drop of the levels added
#
# tclsh scripts/ir_sum.tcl LIMIT_PCT PARTITION:TOP:SUM BANK_REPORT TOP_REPORT [OFFSET_REPORT...]
package require json

set limit [lindex $argv 0]
set targets [split [lindex $argv 1] :]
set reports [lrange $argv 2 end]
if {![string is double -strict $limit] || [llength $targets] != 3 || [llength $reports] < 2} {
  puts "ir sum: usage: tclsh scripts/ir_sum.tcl LIMIT_PCT PARTITION:TOP:SUM BANK_REPORT TOP_REPORT \[OFFSET_REPORT...\]"
  exit 2
}
lassign $targets bank_target top_target sum_target

# Read one level's worst drop at full load from a sign-off report
proc level_drop {path} {
  if {![file readable $path]} {
    return -code error "$path is missing"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} report] || ![dict exists $report name]} {
    return -code error "$path cannot be read"
  }
  set name [dict get $report name]

  # The drop must come from an ir check that ran to a verdict
  if {![dict exists $report checks ir status] || [dict get $report checks ir status] ni {pass fail}} {
    return -code error "$name: $path has no ir check that ran"
  }
  if {![dict exists $report figures ir_drop_pct]} {
    return -code error "$name: $path gives no ir_drop_pct"
  }

  # The power behind it must be the full-load window, not the whole run
  set window ""
  if {[dict exists $report checks power notes]} {
    foreach note [dict get $report checks power notes] {
      if {[regexp {activity is counted from (\S+) to (\S+) ns} $note -> from to]} {
        set window "$from to $to ns"
      }
    }
  }
  if {$window eq ""} {
    return -code error "$name: $path took its power over the whole workload run, not the full-load window"
  }

  # The layout that the report judged must be the one in the build
  set stale {}
  dict for {input digest} [dict get $report inputs] {
    if {![string match *.def $input]} continue
    if {![file readable $input] || [lindex [exec sha256sum $input] 0] ne $digest} {
      lappend stale $input
    }
  }
  if {[llength $stale] > 0} {
    return -code error "$name: $path judged another version of [join $stale {, }]"
  }

  set drop [dict get $report figures ir_drop_pct]
  puts [format "ir sum: %-10s %.3f%% (ir check %s, window %s) from %s" $name $drop \
    [dict get $report checks ir status] $window $path]
  return $drop
}

# Read the partition, the top at its nominal place and the top at each bump offset
set errors 0
set drops {}
foreach path $reports {
  if {[catch {level_drop $path} drop]} {
    puts "ir sum: FAIL, $drop"
    incr errors
    continue
  }
  lappend drops $drop
}
if {$errors > 0} {
  puts "ir sum: FAIL, $errors of [llength $reports] reports give no drop at full load"
  exit 1
}
set bank [lindex $drops 0]
set top [lindex $drops 1]
set top_worst [tcl::mathfunc::max {*}[lrange $drops 1 end]]

# Hold each level to its target, and the sum at the worst offset to its target and limit
set status 0
foreach {what figure target} [list partition $bank $bank_target "top at its nominal place" $top $top_target \
    "sum at the worst bump offset" [expr {$bank + $top_worst}] $sum_target] {
  set verdict [expr {$figure <= $target ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set status 1
  }
  puts [format "ir sum: %s, %s %.3f%% (target %s%%)" $verdict $what $figure $target]
}
set total [expr {$bank + $top_worst}]
if {$total > $limit} {
  puts [format "ir sum: FAIL, %.3f%% over %s%% at full load" $total $limit]
  exit 1
}
if {$status} {
  puts [format "ir sum: FAIL, a target is missed (sum %.3f%%, limit %s%%)" $total $limit]
  exit 1
}
puts [format "ir sum: PASS, %.3f%% at the worst offset, at most %s%% at full load and %s%% with the margin kept" \
  $total $limit $sum_target]
