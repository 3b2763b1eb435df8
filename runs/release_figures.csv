level,figure,value,source
ifu_bank,clock_latest_register_ps,198.4,build/ifu_bank/logs/asap7/ifu_bank/base/check_insertion.log
ifu_bank,clock_register_skew_ps,31.9,build/ifu_bank/logs/asap7/ifu_bank/base/check_insertion.log
ifu_top,clock_partition_pin_earliest_ps,303.6,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_partition_pin_latest_ps,308.9,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_partition_register_earliest_ps,470.7,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_partition_register_latest_ps,508.9,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_top_registers,11032,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_top_register_earliest_ps,341.4,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_top_register_latest_ps,542.3,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_top_register_mean_ps,503.0,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_partition_register_mean_ps,494.8,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_top,clock_skew_across_partitions_ps,38.2,build/ifu_top/logs/asap7/ifu_top/base/check_clock_tree.log
ifu_bank,clock_slew_slow_ps,66.3,build/ifu_bank/logs/asap7/ifu_bank/base/check_slew_slow_shift.log
ifu_top,clock_tree_slew_slow_ps,76.5,build/ifu_top/logs/asap7/ifu_top/base/check_slew_slow_shift.log
ifu_top,clock_slew_slow_ps,60.5,build/ifu_top/logs/asap7/ifu_top/base/check_slew_slow_shift.log
ifu_bank,clock_slew_typical_ps,45.8,build/ifu_bank/logs/asap7/ifu_bank/base/check_slew_typical_shift.log
ifu_top,clock_tree_slew_typical_ps,66.5,build/ifu_top/logs/asap7/ifu_top/base/check_slew_typical_shift.log
ifu_top,clock_slew_typical_ps,53.0,build/ifu_top/logs/asap7/ifu_top/base/check_slew_typical_shift.log
ifu_bank,clock_slew_fast_ps,36.2,build/ifu_bank/logs/asap7/ifu_bank/base/check_slew_fast_shift.log
ifu_top,clock_tree_slew_fast_ps,62.0,build/ifu_top/logs/asap7/ifu_top/base/check_slew_fast_shift.log
ifu_top,clock_slew_fast_ps,51.1,build/ifu_top/logs/asap7/ifu_top/base/check_slew_fast_shift.log
block,flat_func_slow_setup_wns_ps,41.5,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_hold_wns_ps,51.3,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_port_setup_wns_ps,50.0,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_port_hold_wns_ps,47.8,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_setup_failing_ends,0,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_hold_failing_ends,0,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_port_setup_failing_ends,0,build/ifu_top/flat/func_slow.txt
block,flat_func_slow_port_hold_failing_ends,0,build/ifu_top/flat/func_slow.txt
block,flat_func_fast_setup_wns_ps,244.6,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_hold_wns_ps,16.8,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_port_setup_wns_ps,158.0,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_port_hold_wns_ps,7.2,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_setup_failing_ends,0,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_hold_failing_ends,0,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_port_setup_failing_ends,0,build/ifu_top/flat/func_fast.txt
block,flat_func_fast_port_hold_failing_ends,0,build/ifu_top/flat/func_fast.txt
block,flat_bist_slow_setup_wns_ps,41.5,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_hold_wns_ps,51.3,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_port_setup_wns_ps,50.0,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_port_hold_wns_ps,47.8,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_setup_failing_ends,0,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_hold_failing_ends,0,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_port_setup_failing_ends,0,build/ifu_top/flat/bist_slow.txt
block,flat_bist_slow_port_hold_failing_ends,0,build/ifu_top/flat/bist_slow.txt
block,flat_bist_fast_setup_wns_ps,244.6,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_hold_wns_ps,16.8,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_port_setup_wns_ps,158.0,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_port_hold_wns_ps,7.2,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_setup_failing_ends,0,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_hold_failing_ends,0,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_port_setup_failing_ends,0,build/ifu_top/flat/bist_fast.txt
block,flat_bist_fast_port_hold_failing_ends,0,build/ifu_top/flat/bist_fast.txt
block,flat_shift_slow_setup_wns_ps,4488.8,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_hold_wns_ps,51.3,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_port_setup_wns_ps,479.0,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_port_hold_wns_ps,45.2,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_setup_failing_ends,0,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_hold_failing_ends,0,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_port_setup_failing_ends,0,build/ifu_top/flat/shift_slow.txt
block,flat_shift_slow_port_hold_failing_ends,0,build/ifu_top/flat/shift_slow.txt
block,flat_shift_fast_setup_wns_ps,4688.8,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_hold_wns_ps,16.8,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_port_setup_wns_ps,812.0,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_port_hold_wns_ps,4.3,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_setup_failing_ends,0,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_hold_failing_ends,0,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_port_setup_failing_ends,0,build/ifu_top/flat/shift_fast.txt
block,flat_shift_fast_port_hold_failing_ends,0,build/ifu_top/flat/shift_fast.txt
ifu_bank,utilization_placed_pct,53.23,build/ifu_bank/logs/asap7/ifu_bank/base/check_floorplan.log
ifu_bank,scan_chain_flops_min,337,build/ifu_bank/logs/asap7/ifu_bank/base/check_floorplan.log
ifu_bank,scan_chain_flops_max,338,build/ifu_bank/logs/asap7/ifu_bank/base/check_floorplan.log
ifu_bank,scan_lockup_latches,245,build/ifu_bank/logs/asap7/ifu_bank/base/check_floorplan.log
ifu_bank,utilization_routed_pct,54.15,build/ifu_bank/logs/asap7/ifu_bank/base/check_utilization.log
ifu_top,aspect_ratio,1.978,build/ifu_top/logs/asap7/ifu_top/base/check_floorplan.log
ifu_top,scan_own_flops_min,606,build/ifu_top/logs/asap7/ifu_top/base/check_floorplan.log
ifu_top,scan_own_flops_max,607,build/ifu_top/logs/asap7/ifu_top/base/check_floorplan.log
ifu_top,scan_lockup_latches,1329,build/ifu_top/logs/asap7/ifu_top/base/check_floorplan.log
ifu_top,cut_west_end_x_um,19.008,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_west_end_nets,395,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_01_x_um,120.312,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_01_nets,1229,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_12_x_um,226.584,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_12_nets,1189,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_23_x_um,332.856,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_channel_23_nets,1091,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_east_end_x_um,434.160,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_east_end_nets,732,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_busiest_nets,1229,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_busiest_tracks,1390,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_busiest_share_pct,88,build/ifu_top/timing/place_cuts.txt
ifu_top,cut_busiest_spine_needed_um,41.38,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_inputs_ps,611.2,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_outputs_ps,448.4,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_requests_columns_23_ps,184.1,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_reads_column_0_ps,256.0,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_reads_column_3_ps,676.6,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_slots_column_0_ps,207.3,build/ifu_top/timing/place_cuts.txt
ifu_top,place_setup_slot_enables_ps,106.7,build/ifu_top/timing/place_cuts.txt
ifu_bank,global_route_edges_over,15,build/ifu_bank/logs/asap7/ifu_bank/base/5_1_grt.log
ifu_bank,global_route_tracks_over,15,build/ifu_bank/logs/asap7/ifu_bank/base/5_1_grt.log
ifu_top,global_route_edges_over,59,build/ifu_top/logs/asap7/ifu_top/base/5_1_grt.log
ifu_top,global_route_tracks_over,59,build/ifu_top/logs/asap7/ifu_top/base/5_1_grt.log
ifu_bank,scan_chains,4,build/checks/scan_bank/shift.log
ifu_bank,scan_chain_length_min,337,build/checks/scan_bank/shift.log
ifu_bank,scan_chain_length_max,338,build/checks/scan_bank/shift.log
ifu_bank,scan_chains_failing,0,build/checks/scan_bank/shift.log
ifu_top,scan_chains,16,build/checks/scan_top/shift.log
ifu_top,scan_chain_length_min,1280,build/checks/scan_top/shift.log
ifu_top,scan_chain_length_max,1282,build/checks/scan_top/shift.log
ifu_top,scan_chains_failing,0,build/checks/scan_top/shift.log
ifu_top,scan_load_us_at_100mhz,12.82,build/checks/scan_top/shift.log
partitions,power_typical_full_mw,16.179,build/checks/power/summary.txt
partitions,power_typical_idle_mw,0.114,build/checks/power/summary.txt
partitions,power_typical_partial_mw,4.238,build/checks/power/summary.txt
partitions,power_typical_idle_pct,0.7,build/checks/power/summary.txt
partitions,power_typical_partial_pct,26.2,build/checks/power/summary.txt
top,power_typical_full_mw,27.730,build/checks/power/summary.txt
top,power_typical_idle_mw,0.763,build/checks/power/summary.txt
top,power_typical_partial_mw,13.265,build/checks/power/summary.txt
top,power_typical_idle_pct,2.8,build/checks/power/summary.txt
top,power_typical_partial_pct,47.8,build/checks/power/summary.txt
block,power_typical_full_mw,43.910,build/checks/power/summary.txt
block,power_typical_idle_mw,0.876,build/checks/power/summary.txt
block,power_typical_partial_mw,17.503,build/checks/power/summary.txt
block,power_typical_idle_pct,2.0,build/checks/power/summary.txt
block,power_typical_partial_pct,39.9,build/checks/power/summary.txt
partitions,power_slow_full_mw,13.042,build/checks/power/summary.txt
partitions,power_slow_idle_mw,0.280,build/checks/power/summary.txt
partitions,power_slow_partial_mw,3.568,build/checks/power/summary.txt
partitions,power_slow_idle_pct,2.1,build/checks/power/summary.txt
partitions,power_slow_partial_pct,27.4,build/checks/power/summary.txt
top,power_slow_full_mw,22.617,build/checks/power/summary.txt
top,power_slow_idle_mw,1.050,build/checks/power/summary.txt
top,power_slow_partial_mw,11.091,build/checks/power/summary.txt
top,power_slow_idle_pct,4.6,build/checks/power/summary.txt
top,power_slow_partial_pct,49.0,build/checks/power/summary.txt
block,power_slow_full_mw,35.659,build/checks/power/summary.txt
block,power_slow_idle_mw,1.330,build/checks/power/summary.txt
block,power_slow_partial_mw,14.659,build/checks/power/summary.txt
block,power_slow_idle_pct,3.7,build/checks/power/summary.txt
block,power_slow_partial_pct,41.1,build/checks/power/summary.txt
ifu_bank,cells_placed,6242,build/checks/vt_share/ifu_bank.log
ifu_bank,spare_cells_and_ties,128,build/checks/vt_share/ifu_bank.log
ifu_bank,slvt_pct,0.00,build/checks/vt_share/ifu_bank.log
ifu_bank,slvt_without_spares_pct,0.00,build/checks/vt_share/ifu_bank.log
ifu_top,cells_placed,39711,build/checks/vt_share/ifu_top.log
ifu_top,spare_cells_and_ties,768,build/checks/vt_share/ifu_top.log
ifu_top,slvt_pct,6.41,build/checks/vt_share/ifu_top.log
ifu_top,slvt_without_spares_pct,6.54,build/checks/vt_share/ifu_top.log
block,cells_placed,89647,build/checks/vt_share/ifu_top.log
block,spare_cells_and_ties,1792,build/checks/vt_share/ifu_top.log
block,slvt_pct,2.84,build/checks/vt_share/ifu_top.log
block,slvt_without_spares_pct,2.90,build/checks/vt_share/ifu_top.log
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
ifu_bank,spare_distance_max_um,23.41,build/checks/spares/ifu_bank.log
ifu_bank,spare_distance_p95_um,14.83,build/checks/spares/ifu_bank.log
ifu_top,spare_clusters,48,build/checks/spares/ifu_top.log
ifu_top,spare_area_um2,81.18,build/checks/spares/ifu_top.log
ifu_top,spare_area_pct,1.19,build/checks/spares/ifu_top.log
ifu_top,spare_distance_max_um,20.02,build/checks/spares/ifu_top.log
ifu_top,spare_distance_p95_um,13.07,build/checks/spares/ifu_top.log
ifu_bank,ir_drop_pct,0.459,build/signoff/ifu_bank/report.json
ifu_top,ir_drop_pct,0.774,build/signoff/ifu_top/report.json
block,ir_drop_sum_pct,1.233,build/signoff/ifu_top/report.json
ifu_top,ir_drop_pct_offset_0_0,0.811,build/signoff/ir_0_0/report.json
ifu_top,ir_drop_pct_offset_10.5_11,0.774,build/signoff/ir_10.5_11/report.json
ifu_top,ir_drop_pct_offset_17.5_15,1.012,build/signoff/ir_17.5_15/report.json
ifu_top,ir_drop_pct_offset_17.5_40,1.208,build/signoff/ir_17.5_40/report.json
ifu_top,ir_drop_pct_offset_30_30,1.043,build/signoff/ir_30_30/report.json
block,ir_drop_sum_worst_offset_pct,1.667,build/signoff/ir_17.5_40/report.json
