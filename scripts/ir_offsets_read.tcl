# Drop of each rail at one bump array offset, from a sign-off report
#
# Usage: tclsh scripts/ir_offsets_read.tcl LIMIT_PCT X0 Y0 REPORT
package require json

lassign $argv limit x0 y0 report
if {[catch {open $report} file]} {
  puts "ir offsets: FAIL at ($x0, $y0), $report cannot be read"
  exit 1
}
set data [json::json2dict [read $file]]
close $file

# Refuse a run that counted a partition without its own power
if {![catch {dict get $data checks power notes} notes]} {
  foreach note $notes {
    if {[string match "*is only what Liberty*" $note]} {
      puts "ir offsets: FAIL at ($x0, $y0), a partition counts without its power: $note"
      exit 1
    }
  }
}

# Read the drop of each rail from the IR check's items
set worst 0
set rails 0
if {[catch {dict get $data checks ir items} items]} {
  puts "ir offsets: FAIL at ($x0, $y0), no IR check in $report"
  exit 1
}
foreach item $items {
  set name [dict get $item name]
  if {![regexp {^drop/(\S+)$} $name -> rail]} continue
  if {![regexp {^([0-9.]+) % .*, ([0-9.]+) mV at (.*)$} [dict get $item text] -> percent millivolts place]} {
    puts "ir offsets: FAIL at ($x0, $y0), unread item $name: [dict get $item text]"
    exit 1
  }
  puts [format "ir offsets: (%s, %s) %s %.3f%% (%.2f mV) at %s" $x0 $y0 $rail $percent $millivolts $place]
  set worst [expr {max($worst, $percent)}]
  incr rails
}
if {$rails != 2} {
  puts "ir offsets: FAIL at ($x0, $y0), $rails rails in $report, expected VDD and VSS"
  exit 1
}
if {$worst > $limit} {
  puts [format "ir offsets: FAIL at (%s, %s), %.3f%% over %s%%" $x0 $y0 $worst $limit]
  exit 1
}
puts [format "ir offsets: PASS at (%s, %s), %.3f%% within %s%%" $x0 $y0 $worst $limit]
