# Static IR drop of the levels added
#
# tclsh scripts/ir_sum.tcl LIMIT_PCT REPORT REPORT...
package require json

set limit [lindex $argv 0]
set reports [lrange $argv 1 end]
if {![string is double -strict $limit] || [llength $reports] < 2} {
  puts "ir sum: usage: tclsh scripts/ir_sum.tcl LIMIT_PCT REPORT REPORT..."
  exit 2
}

# Take each level's worst drop at full load from its sign-off report
set errors 0
set total 0.0
foreach path $reports {
  if {![file readable $path]} {
    puts "ir sum: FAIL, $path is missing"
    incr errors
    continue
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} report] || ![dict exists $report name]} {
    puts "ir sum: FAIL, $path cannot be read"
    incr errors
    continue
  }
  set name [dict get $report name]

  # The drop must come from an ir check that ran to a verdict
  if {![dict exists $report checks ir status] || [dict get $report checks ir status] ni {pass fail}} {
    puts "ir sum: FAIL, $name: $path has no ir check that ran"
    incr errors
    continue
  }
  if {![dict exists $report figures ir_drop_pct]} {
    puts "ir sum: FAIL, $name: $path gives no ir_drop_pct"
    incr errors
    continue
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
    puts "ir sum: FAIL, $name: $path judged another version of [join $stale {, }]"
    incr errors
    continue
  }

  set drop [dict get $report figures ir_drop_pct]
  set total [expr {$total + $drop}]
  puts [format "ir sum: %-10s %.3f%% (ir check %s) from %s" $name $drop [dict get $report checks ir status] $path]
}

if {$errors > 0} {
  puts "ir sum: FAIL, $errors of [llength $reports] levels have no drop to add"
  exit 1
}

# The drops add along the path from the bumps to a partition's cells
if {$total > $limit} {
  puts [format "ir sum: FAIL, %.3f%% over %s%% at full load" $total $limit]
  exit 1
}
puts [format "ir sum: PASS, %.3f%% at most %s%% at full load" $total $limit]
