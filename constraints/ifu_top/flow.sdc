# Top level: layout flow constraints

# The flow reads the core clock's constraints with the scan enable left free,
# so that it repairs hold on the shift paths too, and times those paths at
# the test clock as below. The modes' own files (func, bist, shift) are the
# sign-off's and leave these exceptions out.
source constraints/ifu_top/core_clk.sdc

# Scan shift paths of the top
#
# A scan flop reads SI only while tst_scan_en is 1, and only the shift mode
# sets it. There every flop runs on the 10 ns test clock, and the shift
# mode's own constraints time these paths in full. The top's lockup latches
# drive nothing but an SI pin or a partition's scan input, wherever the
# placer puts them. So the paths to these ends and from the latches get the
# setup time that shift gives them, counted in periods of the capturing clock
# and rounded down, and their hold stays at the default edge, where the flow
# repairs it as in shift. The D and SE pins keep their single cycle. The
# scan flops and latches exist only from the scan swap and stitch on, so
# these lists are empty until the flow reads this file again after the
# stitch.
set scan_lockups [get_cells -quiet scan_lockup_*]
set axi_pins [lmap pin [get_pins -quiet -of_objects [all_registers -clock axi_clk -cells]] {get_full_name $pin}]
set core_shift_ends {}
set axi_shift_ends {}
foreach pin [get_pins -quiet {*/SI scan_lockup_*/D}] {
  if {[get_full_name $pin] in $axi_pins} {
    lappend axi_shift_ends $pin
  } else {
    lappend core_shift_ends $pin
  }
}

# Give flop to flop and flop to latch 9 core periods (9,999 ps against 10 ns)
set_multicycle_path -setup 9 -to $core_shift_ends
# Keep their hold at the default edge
set_multicycle_path -hold -end 8 -to $core_shift_ends
# Give a lockup latch, which launches on the falling edge, 5 periods (4,999.5 ps against 5 ns)
set_multicycle_path -setup 5 -from $scan_lockups
# Keep the latch's hold at the default edge
set_multicycle_path -hold -end 4 -from $scan_lockups
# Give the scan inputs 7 periods (7,277 ps after 500 ps outside, against 8 ns after 2 ns)
set_multicycle_path -setup 7 -from [get_ports tst_scan_in*] -to $core_shift_ends
# Keep the scan inputs' hold at the default edge
set_multicycle_path -hold -end 6 -from [get_ports tst_scan_in*] -to $core_shift_ends

# Give the AXI clock's ends 4 of its periods (8,888 ps at most)
set_multicycle_path -setup 4 -to $axi_shift_ends
# Keep their hold at the default edge
set_multicycle_path -hold -end 3 -to $axi_shift_ends
# Give a lockup latch into them 2 periods (3,888.5 ps at most, against 5 ns)
set_multicycle_path -setup 2 -from $scan_lockups -to $axi_shift_ends
# Keep the latch's hold at the default edge
set_multicycle_path -hold -end 1 -from $scan_lockups -to $axi_shift_ends
