# Synthesis script
#
# gatesyn tools/synth.tcl TOP OUT_DIR SDC MACRO_LIBS RTL_FILES..
# MACRO_LIBS is one word, a list of Liberty files. The Vt flavours come
# from ASAP7_USE_VT, as in the layout flow.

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
  set tag [string map {VT ""} $flavour]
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

read_rtl -top $top -ignore_assertions {*}$sources

# Keep every register of the source under its name, so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register enables with the kit's clock gate
set_clock_gating -cells ICGx1_ASAP7_75t_R

set_thread_count 4
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
puts "synth: wrote $out_dir/$top.v"
