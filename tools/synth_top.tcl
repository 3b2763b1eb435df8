# Synthesis script of the top level
#
# gatesyn tools/synth_top.tcl TOP OUT_DIR SDC MACRO_LIBS RTL_FILES..
# As synth.tcl, with the partitions as cells of their Liberty views in
# MACRO_LIBS (their RTL is left out of RTL_FILES).

lassign $argv top out_dir sdc macro_libs
set sources [lrange $argv 4 end]
file mkdir $out_dir
puts "synth: $top from [llength $sources] files into $out_dir"

# Read the slow corner, standard cells first because they set the units
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours RVT
if {[info exists env(ASAP7_USE_VT)] && [string trim $env(ASAP7_USE_VT)] ne ""} {
  set flavours $env(ASAP7_USE_VT)
}
foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Bar flops without a scan twin, scan flops (swapped in after the floorplan) and the kit's weak cells
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# gatesyn infers no clock gate behind a clock that logic selects (the test
# clock mux), so the mux stays a module of its own here, and the core
# clock is defined at its output below.
set_keep_hierarchy ifu_clock_mux

# Keep each column's slot bus merge, so that the buses stay chains along the
# spine: flattened, the merges were rebuilt as trees across the columns
set_keep_hierarchy ifu_slot_merge
read_rtl -top $top -ignore_assertions {*}$sources

# Keep every register of the source under its name, so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register enables with the kit's clock gate
set_clock_gating -cells ICGx1_ASAP7_75t_R

set_thread_count 4
read_sdc -read_dir /opt/signoff $sdc
set mux_output [get_pins u_clk_rst.u_clock_mux/clk_out]
create_clock -name core_clk -period [get_property [get_clocks core_clk] period] $mux_output

synthesize
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# Write one flat module, the mux's cells among the others
write_netlist -flat -paths $out_dir/$top.v
write_hints $out_dir/hints
puts "synth: wrote $out_dir/$top.v"
