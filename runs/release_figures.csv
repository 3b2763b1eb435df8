level,figure,value,source
ifu_bank,clock_latest_register_ps,199.0,build/ifu_bank/logs/asap7/ifu_bank/base/check_insertion.log
ifu_bank,clock_register_skew_ps,32.2,build/ifu_bank/logs/asap7/ifu_bank/base/check_insertion.log
ifu_top,clock_partition_pin_earliest_ps,299.7,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_partition_pin_latest_ps,305.2,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_partition_register_earliest_ps,467.0,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_partition_register_latest_ps,505.7,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_top_registers,11033,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_top_register_earliest_ps,338.8,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_top_register_latest_ps,523.3,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_top_register_mean_ps,488.1,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_partition_register_mean_ps,491.2,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_skew_across_partitions_ps,38.6,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_bank,clock_slew_slow_ps,66.1,build/ifu_bank/logs/asap7/ifu_bank/base/check_slew_slow_shift.log
ifu_top,clock_tree_slew_slow_ps,77.3,build/ifu_top/logs/asap7/ifu_top/base/check_slew_slow_shift.log
ifu_top,clock_slew_slow_ps,60.0,build/ifu_top/logs/asap7/ifu_top/base/check_slew_slow_shift.log
ifu_bank,clock_slew_typical_ps,45.7,build/ifu_bank/logs/asap7/ifu_bank/base/check_slew_typical_shift.log
ifu_top,clock_tree_slew_typical_ps,68.2,build/ifu_top/logs/asap7/ifu_top/base/check_slew_typical_shift.log
ifu_top,clock_slew_typical_ps,54.8,build/ifu_top/logs/asap7/ifu_top/base/check_slew_typical_shift.log
ifu_bank,clock_slew_fast_ps,36.2,build/ifu_bank/logs/asap7/ifu_bank/base/check_slew_fast_shift.log
ifu_top,clock_tree_slew_fast_ps,64.1,build/ifu_top/logs/asap7/ifu_top/base/check_slew_fast_shift.log
ifu_top,clock_slew_fast_ps,54.2,build/ifu_top/logs/asap7/ifu_top/base/check_slew_fast_shift.log
block,flat_func_slow_setup_wns_ps,71.4,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_hold_wns_ps,45.4,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_port_setup_wns_ps,54.5,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_port_hold_wns_ps,38.4,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_setup_failing_ends,0,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_hold_failing_ends,0,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_port_setup_failing_ends,0,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_port_hold_failing_ends,0,build/ifu_top/flat/func_slow.txt
block,flat_func_fast_setup_wns_ps,261.1,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_hold_wns_ps,14.7,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_port_setup_wns_ps,258.5,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_port_hold_wns_ps,10.8,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_setup_failing_ends,0,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_hold_failing_ends,0,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_port_setup_failing_ends,0,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_port_hold_failing_ends,0,build/ifu_top/flat/func_fast.txt
block,flat_bist_slow_setup_wns_ps,71.4,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_hold_wns_ps,45.4,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_port_setup_wns_ps,54.5,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_port_hold_wns_ps,38.4,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_setup_failing_ends,0,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_hold_failing_ends,0,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_port_setup_failing_ends,0,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_port_hold_failing_ends,0,build/ifu_top/flat/bist_slow.txt
block,flat_bist_fast_setup_wns_ps,261.1,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_hold_wns_ps,14.7,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_port_setup_wns_ps,258.5,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_port_hold_wns_ps,10.8,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_setup_failing_ends,0,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_hold_failing_ends,0,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_port_setup_failing_ends,0,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_port_hold_failing_ends,0,build/ifu_top/flat/bist_fast.txt
block,flat_shift_slow_setup_wns_ps,4513.7,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_hold_wns_ps,45.4,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_port_setup_wns_ps,542.5,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_port_hold_wns_ps,35.6,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_setup_failing_ends,0,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_hold_failing_ends,0,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_port_setup_failing_ends,0,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_port_hold_failing_ends,0,build/ifu_top/flat/shift_slow.txt
block,flat_shift_fast_setup_wns_ps,4703.8,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_hold_wns_ps,14.7,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_port_setup_wns_ps,843.1,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_port_hold_wns_ps,11.1,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_setup_failing_ends,0,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_hold_failing_ends,0,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_port_setup_failing_ends,0,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_port_hold_failing_ends,0,build/ifu_top/flat/shift_fast.txt
ifu_bank,utilization_placed_pct,53.24,build/ifu_bank/logs/asap7/ifu_bank/base/check_floorplan.log
ifu_bank,scan_chain_flops_min,337,build/ifu_bank/logs/asap7/ifu_bank/base/check_floorplan.log
ifu_bank,scan_chain_flops_max,338,build/ifu_bank/logs/asap7/ifu_bank/base/check_floorplan.log
ifu_bank,scan_lockup_latches,245,build/ifu_bank/logs/asap7/ifu_bank/base/check_floorplan.log
ifu_bank,utilization_routed_pct,54.16,build/ifu_bank/logs/asap7/ifu_bank/base/check_utilization.log
ifu_top,aspect_ratio,1.978,build/ifu_top/logs/asap7/ifu_top/base/check_floorplan.log
ifu_top,scan_own_flops_min,606,build/ifu_top/logs/asap7/ifu_top/base/check_floorplan.log
ifu_top,scan_own_flops_max,607,build/ifu_top/logs/asap7/ifu_top/base/check_floorplan.log
ifu_top,scan_lockup_latches,1330,build/ifu_top/logs/asap7/ifu_top/base/check_floorplan.log
ifu_top,cut_west_end_x_um,19.008,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_west_end_nets,381,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_01_x_um,120.312,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_01_nets,1197,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_12_x_um,226.584,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_12_nets,1181,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_23_x_um,332.856,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_23_nets,1055,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_east_end_x_um,434.160,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_east_end_nets,732,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_busiest_nets,1197,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_busiest_tracks,1390,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_busiest_share_pct,86,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_busiest_spine_needed_um,40.30,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_inputs_ps,581.4,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_outputs_ps,560.3,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_requests_columns_23_ps,155.0,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_reads_column_0_ps,260.0,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_reads_column_3_ps,682.1,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_slots_column_0_ps,238.3,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_slot_enables_ps,107.4,build/ifu_top/timing/place_cuts.txt
ifu_bank,global_route_edges_over,0,build/ifu_bank/logs/asap7/ifu_bank/base/5_1_grt.log
ifu_bank,global_route_tracks_over,0,build/ifu_bank/logs/asap7/ifu_bank/base/5_1_grt.log
ifu_top,global_route_edges_over,25,build/ifu_top/logs/asap7/ifu_top/base/5_1_grt.log
ifu_top,global_route_tracks_over,25,build/ifu_top/logs/asap7/ifu_top/base/5_1_grt.log
ifu_bank,scan_chains,4,build/checks/scan_bank/shift.log
ifu_bank,scan_chain_length_min,337,build/checks/scan_bank/shift.log
ifu_bank,scan_chain_length_max,338,build/checks/scan_bank/shift.log
ifu_bank,scan_chains_failing,0,build/checks/scan_bank/shift.log
ifu_top,scan_chains,16,build/checks/scan_top/shift.log
ifu_top,scan_chain_length_min,1280,build/checks/scan_top/shift.log
ifu_top,scan_chain_length_max,1282,build/checks/scan_top/shift.log
ifu_top,scan_chains_failing,0,build/checks/scan_top/shift.log
ifu_top,scan_load_us_at_100mhz,12.82,build/checks/scan_top/shift.log
partitions,power_typical_full_mw,16.289,build/checks/power/summary.txt
partitions,power_typical_idle_mw,0.113,build/checks/power/summary.txt
partitions,power_typical_partial_mw,4.249,build/checks/power/summary.txt
partitions,power_typical_idle_pct,0.7,build/checks/power/summary.txt
partitions,power_typical_partial_pct,26.1,build/checks/power/summary.txt
top,power_typical_full_mw,27.239,build/checks/power/summary.txt
top,power_typical_idle_mw,0.723,build/checks/power/summary.txt
top,power_typical_partial_mw,13.090,build/checks/power/summary.txt
top,power_typical_idle_pct,2.7,build/checks/power/summary.txt
top,power_typical_partial_pct,48.1,build/checks/power/summary.txt
block,power_typical_full_mw,43.527,build/checks/power/summary.txt
block,power_typical_idle_mw,0.836,build/checks/power/summary.txt
block,power_typical_partial_mw,17.339,build/checks/power/summary.txt
block,power_typical_idle_pct,1.9,build/checks/power/summary.txt
block,power_typical_partial_pct,39.8,build/checks/power/summary.txt
partitions,power_slow_full_mw,13.132,build/checks/power/summary.txt
partitions,power_slow_idle_mw,0.280,build/checks/power/summary.txt
partitions,power_slow_partial_mw,3.578,build/checks/power/summary.txt
partitions,power_slow_idle_pct,2.1,build/checks/power/summary.txt
partitions,power_slow_partial_pct,27.2,build/checks/power/summary.txt
top,power_slow_full_mw,22.183,build/checks/power/summary.txt
top,power_slow_idle_mw,0.967,build/checks/power/summary.txt
top,power_slow_partial_mw,10.889,build/checks/power/summary.txt
top,power_slow_idle_pct,4.4,build/checks/power/summary.txt
top,power_slow_partial_pct,49.1,build/checks/power/summary.txt
block,power_slow_full_mw,35.315,build/checks/power/summary.txt
block,power_slow_idle_mw,1.247,build/checks/power/summary.txt
block,power_slow_partial_mw,14.467,build/checks/power/summary.txt
block,power_slow_idle_pct,3.5,build/checks/power/summary.txt
block,power_slow_partial_pct,41.0,build/checks/power/summary.txt
ifu_bank,cells_placed,6261,build/checks/vt_share/ifu_bank.log
ifu_bank,spare_cells_and_ties,128,build/checks/vt_share/ifu_bank.log
ifu_bank,slvt_pct,0.00,build/checks/vt_share/ifu_bank.log
ifu_bank,slvt_without_spares_pct,0.00,build/checks/vt_share/ifu_bank.log
ifu_top,cells_placed,39209,build/checks/vt_share/ifu_top.log
ifu_top,spare_cells_and_ties,768,build/checks/vt_share/ifu_top.log
ifu_top,slvt_pct,5.51,build/checks/vt_share/ifu_top.log
ifu_top,slvt_without_spares_pct,5.62,build/checks/vt_share/ifu_top.log
block,cells_placed,89297,build/checks/vt_share/ifu_top.log
block,spare_cells_and_ties,1792,build/checks/vt_share/ifu_top.log
block,slvt_pct,2.42,build/checks/vt_share/ifu_top.log
block,slvt_without_spares_pct,2.47,build/checks/vt_share/ifu_top.log
ifu_bank,gated_flops,1349,build/checks/gated_flops/ifu_bank.log
ifu_bank,flops,1349,build/checks/gated_flops/ifu_bank.log
ifu_bank,gated_pct,100.00,build/checks/gated_flops/ifu_bank.log
ifu_bank,gated_spares_ungated_pct,99.41,build/checks/gated_flops/ifu_bank.log
ifu_top,gated_flops,9557,build/checks/gated_flops/ifu_top.log
ifu_top,flops,9703,build/checks/gated_flops/ifu_top.log
ifu_top,gated_pct,98.50,build/checks/gated_flops/ifu_top.log
ifu_top,gated_spares_ungated_pct,98.01,build/checks/gated_flops/ifu_top.log
block,gated_flops,20349,build/checks/gated_flops/block.log
block,flops,20495,build/checks/gated_flops/block.log
block,gated_pct,99.29,build/checks/gated_flops/block.log
block,gated_spares_ungated_pct,98.75,build/checks/gated_flops/block.log
ifu_bank,spare_clusters,8,build/checks/spares/ifu_bank.log
ifu_bank,spare_area_um2,13.53,build/checks/spares/ifu_bank.log
ifu_bank,spare_area_pct,1.32,build/checks/spares/ifu_bank.log
ifu_bank,spare_distance_max_um,23.25,build/checks/spares/ifu_bank.log
ifu_bank,spare_distance_p95_um,14.87,build/checks/spares/ifu_bank.log
ifu_top,spare_clusters,48,build/checks/spares/ifu_top.log
ifu_top,spare_area_um2,81.18,build/checks/spares/ifu_top.log
ifu_top,spare_area_pct,1.20,build/checks/spares/ifu_top.log
ifu_top,spare_distance_max_um,27.13,build/checks/spares/ifu_top.log
ifu_top,spare_distance_p95_um,12.89,build/checks/spares/ifu_top.log
ifu_bank,ir_drop_pct,0.712,build/signoff/ifu_bank/report.json
ifu_top,ir_drop_pct,1.088,build/signoff/ifu_top/report.json
block,ir_drop_sum_pct,1.800,build/signoff/ifu_top/report.json
ifu_top,ir_drop_pct_offset_0_0,1.285,build/signoff/ir_0_0/report.json
ifu_top,ir_drop_pct_offset_10.5_11,1.088,build/signoff/ir_10.5_11/report.json
ifu_top,ir_drop_pct_offset_17.5_15,1.160,build/signoff/ir_17.5_15/report.json
ifu_top,ir_drop_pct_offset_17.5_40,1.182,build/signoff/ir_17.5_40/report.json
ifu_top,ir_drop_pct_offset_30_30,1.165,build/signoff/ir_30_30/report.json
block,ir_drop_sum_worst_offset_pct,1.998,build/signoff/ir_0_0/report.json
