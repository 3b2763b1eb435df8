# Clock tree preparation of the bank partition

# Estimate clock wires on M5, where the tree runs; the platform's average is near three times as resistive
set_wire_rc -clock -layer M5

# Take the macros' clock pins off their nets, so that the tree balances the
# registers alone; each pin goes back on the register tree once it is built.
# Keep the registers and clock gates that shared the net, to hang it near one of them.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_clock] || [$iterm getNet] eq "NULL"} continue
    set sinks {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} { lappend sinks $other }
    }
    lappend ::macro_clock_pins [list $iterm [$iterm getNet] $sinks]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins off the tree"
