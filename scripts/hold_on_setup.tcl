# Hold delay on the setup-critical paths of a routed level
#
# Counts the hold buffers (the repair's hold<N>, the port pads hold_pad_*
# and the branch buffers hold_branch*) on the HOLD_SETUP_PATHS worst setup
# paths, one per endpoint, at one corner and mode, with the delay that each adds (arrival at its
# output less the arrival at its input, derates included). A setup-critical
# cone is to carry none: HOLD_ON_SETUP_LIMIT buffers at most (0). Fails on
# a path list shorter than asked, an unreadable arrival or a count over the
# limit.

set corner $::env(CHECK_CORNER)
set count_wanted $::env(HOLD_SETUP_PATHS)
set limit $::env(HOLD_ON_SETUP_LIMIT)
puts "hold on setup paths: $::env(CHECK_DB), $corner corner, [file tail $::env(CHECK_SDC)], $count_wanted worst paths, limit $limit buffers"

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The worst path of each endpoint in every path group, the worst count_wanted over all
set paths [find_timing_paths -path_delay max -group_path_count $count_wanted -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack] ? 1 : 0}
}}} $paths] 0 [expr {$count_wanted - 1}]]
set failed 0
if {[llength $paths] < $count_wanted} {
  puts "hold on setup paths: FAIL, [llength $paths] paths found, $count_wanted asked"
  set failed 1
}

set total 0
set total_delay 0.0
set carrying 0
set worst_slack ""
set last_slack ""
set lines {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst_slack eq ""} { set worst_slack $slack }
  set last_slack $slack
  set previous ""
  set buffers 0
  set delay 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![string is double -strict $arrival]} {
      puts "hold on setup paths: FAIL, no arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    if {![get_property $pin is_port]} {
      set cell [get_full_name [get_property $pin instance]]
      if {[regexp {^hold(\d+|_pad_|_branch)} $cell] && [get_property $pin direction] eq "output" && $previous ne ""} {
        incr buffers
        set delay [expr {$delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  if {$buffers} {
    incr carrying
    incr total $buffers
    set total_delay [expr {$total_delay + $delay}]
    lappend lines [format "  %-60s slack %7.1f ps, %d hold buffers, %.1f ps" \
      [get_full_name [get_property $path endpoint]] $slack $buffers $delay]
  }
}
foreach line [lrange $lines 0 19] { puts $line }
if {[llength $lines] > 20} { puts "  ... [expr {[llength $lines] - 20}] more paths with hold buffers" }
puts [format "hold on setup paths: %d of %d paths (slack %s to %s ps) carry %d hold buffers, %.1f ps in all" \
  $carrying [llength $paths] [format %.1f $worst_slack] [format %.1f $last_slack] $total $total_delay]
if {$total > $limit} {
  puts "hold on setup paths: FAIL, $total hold buffers over the limit of $limit"
  set failed 1
}
puts "hold on setup paths: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
