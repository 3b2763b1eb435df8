# Clock tree completion of the top level

set block [ord::get_db_block]

# Keep repair off the tree: it sizes clock cells down to mend hold, which
# moves a branch against the others
set clock_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
  set iterm [$inst findITerm $output]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match ICG* $master]} {
    set_dont_touch [get_cells [$inst getName]]
    incr clock_cells
  }
}
puts "clock tree: $clock_cells clock cells kept from repair"

# Clock the unit gates named in TOP_LATE_GATES later by a buffer of
# TOP_LATE_GATE_BUFFER ahead of each. The fill unit's gate hangs on the
# register root, and its enable comes from fill_valid on the north edge,
# 95 um away, within the fill port's budget, which counts from the mean
# arrival at the registers, about 280 ps after the gate's clock: at the
# 2:1 outline it was the worst port path (+23.8 ps flat at SS). The fill
# registers behind the gate move later by the same delay, and their hold
# at the fill ports is repaired with the rest.
foreach gate_name $::env(TOP_LATE_GATES) {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock tree: no gate $gate_name to clock later"
  }
  set clk_pin [$gate findITerm CLK]
  lassign [$clk_pin getAvgXY] found x y
  unset_dont_touch [get_cells $gate_name]
  set buffer [insert_buffer -buffer_cell $::env(TOP_LATE_GATE_BUFFER) -load_pins [get_pins $gate_name/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_late -net_name clknet_late]
  set_dont_touch $buffer
  set_dont_touch [get_cells $gate_name]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  puts "clock tree: $gate_name clocked behind [get_full_name $buffer] ($::env(TOP_LATE_GATE_BUFFER))"
}

# Time the ports against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the arrival at the partitions' clock pins
foreach inst [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]] {
  set pin [get_pins $inst/clk]
  puts [format "clock tree: %s/clk at %.1f ps late, %.1f ps early" $inst \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Buffer the nets that the tree's cells left too long, such as the enables
# of the partition gates, which moved to the partitions' pins
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners with the tree in place, with the
# port buffers kept
source [file join [file dirname [info script]] top_port_buffers.tcl]
set ports [port_buffer_list]
repair_timing_helper -setup -skip_buffer_removal
source [file join [file dirname [info script]] top_port_vt.tcl]
port_paths_to_slvt $::env(PORT_SLVT_SLACK)
estimate_parasitics -placement
source [file join [file dirname [info script]] top_hold_pads.tcl]
pad_port_hold cts $::env(HOLD_BUF_CELL) [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_PAD_PS) / 2.0}] \
  $::env(HOLD_PAD_PS) $::env(HOLD_PAD_SETUP_PS) $::env(HOLD_PAD_SETUP_KEEP)
repair_hold_on_branches $::env(HOLD_SLACK_MARGIN) $::env(HOLD_BRANCH_SETUP_KEEP) $::env(HOLD_PAD_SETUP_PS) $::env(HOLD_BUF_CELL) 12
repair_hold_by_margins $::env(HOLD_KEEP_SETUP) $::env(SETUP_SLACK_MARGIN) {repair_timing_helper -hold -skip_buffer_removal}
check_port_buffers $ports
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
