name,figure,value
pcc_slice,bench_drain_cycles_per_line,4
pcc_slice,bench_drain_cycles_per_line_600ns,4.123
pcc_slice,bench_epoch_gap_cycles,310
pcc_slice,bench_evict_cycles_per_line,9.228
pcc_slice,bench_fence_latency_under_hits_ns,2893
pcc_slice,bench_hit_cycles_per_line,2
pcc_slice,bench_hit_cycles_per_line_during_drain,2.523
pcc_slice,bench_host_hit_cycles_per_line,2
pcc_slice,bench_host_to_dram_read_cycles,8.95
pcc_slice,bench_host_to_dram_write_cycles,10.22
pcc_slice,bench_miss_mix_cycles_per_line,3.875
pcc_slice,bench_mixed_cycles_per_line,1.704
pcc_slice,cell_area_um2,11810
pcc_slice,core_area_um2,53497.3
pcc_slice,die_area_um2,54515.6
pcc_slice,excepted_endpoints,1754
pcc_slice,exceptions,26
pcc_slice,hold_slack_ns,0.006414
pcc_slice,max_delays_ns,6.176
pcc_slice,period_ns,1.176
pcc_slice,power_mw,65.7691
pcc_slice,setup_slack_ns,0.017435
pcc_slice,synth_cells,55176
pcc_slice,timed_endpoints,77728
pcc_slice,wire_length_um,819392
pcc_slice_1ghz,bench_drain_cycles_per_line,4
pcc_slice_1ghz,bench_drain_cycles_per_line_600ns,4.725
pcc_slice_1ghz,bench_epoch_gap_cycles,354
pcc_slice_1ghz,bench_evict_cycles_per_line,10
pcc_slice_1ghz,bench_fence_latency_under_hits_ns,2504
pcc_slice_1ghz,bench_hit_cycles_per_line,2
pcc_slice_1ghz,bench_hit_cycles_per_line_during_drain,2.512
pcc_slice_1ghz,bench_host_hit_cycles_per_line,2
pcc_slice_1ghz,bench_host_to_dram_read_cycles,9.71
pcc_slice_1ghz,bench_host_to_dram_write_cycles,10.71
pcc_slice_1ghz,bench_miss_mix_cycles_per_line,4.008
pcc_slice_1ghz,bench_mixed_cycles_per_line,1.78
pcc_slice_1ghz,cell_area_um2,11919.8
pcc_slice_1ghz,core_area_um2,53497.3
pcc_slice_1ghz,die_area_um2,54515.6
pcc_slice_1ghz,excepted_endpoints,1754
pcc_slice_1ghz,exceptions,26
pcc_slice_1ghz,hold_slack_ns,0.006009
pcc_slice_1ghz,max_delays_ns,5
pcc_slice_1ghz,period_ns,1
pcc_slice_1ghz,power_mw,77.1101
pcc_slice_1ghz,setup_slack_ns,0.034448
pcc_slice_1ghz,synth_cells,55771
pcc_slice_1ghz,timed_endpoints,77728
pcc_slice_1ghz,wire_length_um,827532
pcc_slice_eco1,bench_drain_cycles_per_line,4
pcc_slice_eco1,bench_drain_cycles_per_line_600ns,4.123
pcc_slice_eco1,bench_epoch_gap_cycles,310
pcc_slice_eco1,bench_evict_cycles_per_line,9.228
pcc_slice_eco1,bench_fence_latency_under_hits_ns,2893
pcc_slice_eco1,bench_hit_cycles_per_line,2
pcc_slice_eco1,bench_hit_cycles_per_line_during_drain,2.523
pcc_slice_eco1,bench_host_hit_cycles_per_line,2
pcc_slice_eco1,bench_host_to_dram_read_cycles,8.95
pcc_slice_eco1,bench_host_to_dram_write_cycles,10.22
pcc_slice_eco1,bench_miss_mix_cycles_per_line,3.875
pcc_slice_eco1,bench_mixed_cycles_per_line,1.704
pcc_slice_eco1,cell_area_um2,11815.5
pcc_slice_eco1,core_area_um2,53497.3
pcc_slice_eco1,die_area_um2,54515.6
pcc_slice_eco1,excepted_endpoints,1754
pcc_slice_eco1,exceptions,26
pcc_slice_eco1,hold_slack_ns,0.006527
pcc_slice_eco1,max_delays_ns,6.176
pcc_slice_eco1,period_ns,1.176
pcc_slice_eco1,power_mw,65.7701
pcc_slice_eco1,setup_slack_ns,0.017483
pcc_slice_eco1,synth_cells,55223
pcc_slice_eco1,timed_endpoints,77728
pcc_slice_eco1,wire_length_um,820481
pcc_slice_eco2,bench_drain_cycles_per_line,4
pcc_slice_eco2,bench_drain_cycles_per_line_600ns,4.725
pcc_slice_eco2,bench_epoch_gap_cycles,354
pcc_slice_eco2,bench_evict_cycles_per_line,10
pcc_slice_eco2,bench_fence_latency_under_hits_ns,2504
pcc_slice_eco2,bench_hit_cycles_per_line,2
pcc_slice_eco2,bench_hit_cycles_per_line_during_drain,2.512
pcc_slice_eco2,bench_host_hit_cycles_per_line,2
pcc_slice_eco2,bench_host_to_dram_read_cycles,9.71
pcc_slice_eco2,bench_host_to_dram_write_cycles,10.71
pcc_slice_eco2,bench_miss_mix_cycles_per_line,4.008
pcc_slice_eco2,bench_mixed_cycles_per_line,1.78
pcc_slice_eco2,cell_area_um2,11940.3
pcc_slice_eco2,core_area_um2,53497.3
pcc_slice_eco2,die_area_um2,54515.6
pcc_slice_eco2,excepted_endpoints,1762
pcc_slice_eco2,exceptions,26
pcc_slice_eco2,hold_slack_ns,0.006021
pcc_slice_eco2,max_delays_ns,5
pcc_slice_eco2,period_ns,1
pcc_slice_eco2,power_mw,77.1135
pcc_slice_eco2,registers_added,1
pcc_slice_eco2,setup_slack_ns,0.034274
pcc_slice_eco2,synth_cells,59787
pcc_slice_eco2,timed_endpoints,77732
pcc_slice_eco2,wire_length_um,830841
pcc_slice_eco2_850,bench_drain_cycles_per_line,4
pcc_slice_eco2_850,bench_drain_cycles_per_line_600ns,4.123
pcc_slice_eco2_850,bench_epoch_gap_cycles,310
pcc_slice_eco2_850,bench_evict_cycles_per_line,9.228
pcc_slice_eco2_850,bench_fence_latency_under_hits_ns,2893
pcc_slice_eco2_850,bench_hit_cycles_per_line,2
pcc_slice_eco2_850,bench_hit_cycles_per_line_during_drain,2.523
pcc_slice_eco2_850,bench_host_hit_cycles_per_line,2
pcc_slice_eco2_850,bench_host_to_dram_read_cycles,8.95
pcc_slice_eco2_850,bench_host_to_dram_write_cycles,10.22
pcc_slice_eco2_850,bench_miss_mix_cycles_per_line,3.875
pcc_slice_eco2_850,bench_mixed_cycles_per_line,1.704
pcc_slice_eco2_850,cell_area_um2,11940.3
pcc_slice_eco2_850,core_area_um2,53497.3
pcc_slice_eco2_850,die_area_um2,54515.6
pcc_slice_eco2_850,excepted_endpoints,1762
pcc_slice_eco2_850,exceptions,26
pcc_slice_eco2_850,hold_slack_ns,0.006021
pcc_slice_eco2_850,max_delays_ns,6.176
pcc_slice_eco2_850,period_ns,1.176
pcc_slice_eco2_850,power_mw,66.0336
pcc_slice_eco2_850,registers_added,1
pcc_slice_eco2_850,setup_slack_ns,0.034274
pcc_slice_eco2_850,synth_cells,59787
pcc_slice_eco2_850,timed_endpoints,77732
pcc_slice_eco2_850,wire_length_um,830841
pcc_slice_eco3,bench_drain_cycles_per_line,4
pcc_slice_eco3,bench_drain_cycles_per_line_600ns,4.725
pcc_slice_eco3,bench_epoch_gap_cycles,354
pcc_slice_eco3,bench_evict_cycles_per_line,10
pcc_slice_eco3,bench_fence_latency_under_hits_ns,2504
pcc_slice_eco3,bench_hit_cycles_per_line,2
pcc_slice_eco3,bench_hit_cycles_per_line_during_drain,2.512
pcc_slice_eco3,bench_host_hit_cycles_per_line,2
pcc_slice_eco3,bench_host_to_dram_read_cycles,9.71
pcc_slice_eco3,bench_host_to_dram_write_cycles,10.71
pcc_slice_eco3,bench_miss_mix_cycles_per_line,4.008
pcc_slice_eco3,bench_mixed_cycles_per_line,1.78
pcc_slice_eco3,cell_area_um2,12058.5
pcc_slice_eco3,core_area_um2,53497.3
pcc_slice_eco3,die_area_um2,54515.6
pcc_slice_eco3,excepted_endpoints,1762
pcc_slice_eco3,exceptions,26
pcc_slice_eco3,hold_slack_ns,0.007203
pcc_slice_eco3,max_delays_ns,5
pcc_slice_eco3,period_ns,1
pcc_slice_eco3,power_mw,76.8512
pcc_slice_eco3,setup_slack_ns,0.087639
pcc_slice_eco3,synth_cells,55720
pcc_slice_eco3,timed_endpoints,77732
pcc_slice_eco3,wire_length_um,827340
pcc_slice_eco3_850,bench_drain_cycles_per_line,4
pcc_slice_eco3_850,bench_drain_cycles_per_line_600ns,4.123
pcc_slice_eco3_850,bench_epoch_gap_cycles,310
pcc_slice_eco3_850,bench_evict_cycles_per_line,9.228
pcc_slice_eco3_850,bench_fence_latency_under_hits_ns,2893
pcc_slice_eco3_850,bench_hit_cycles_per_line,2
pcc_slice_eco3_850,bench_hit_cycles_per_line_during_drain,2.523
pcc_slice_eco3_850,bench_host_hit_cycles_per_line,2
pcc_slice_eco3_850,bench_host_to_dram_read_cycles,8.95
pcc_slice_eco3_850,bench_host_to_dram_write_cycles,10.22
pcc_slice_eco3_850,bench_miss_mix_cycles_per_line,3.875
pcc_slice_eco3_850,bench_mixed_cycles_per_line,1.704
pcc_slice_eco3_850,cell_area_um2,12058.5
pcc_slice_eco3_850,core_area_um2,53497.3
pcc_slice_eco3_850,die_area_um2,54515.6
pcc_slice_eco3_850,excepted_endpoints,1762
pcc_slice_eco3_850,exceptions,26
pcc_slice_eco3_850,hold_slack_ns,0.007203
pcc_slice_eco3_850,max_delays_ns,6.176
pcc_slice_eco3_850,period_ns,1.176
pcc_slice_eco3_850,power_mw,65.8242
pcc_slice_eco3_850,setup_slack_ns,0.089766
pcc_slice_eco3_850,synth_cells,55720
pcc_slice_eco3_850,timed_endpoints,77732
pcc_slice_eco3_850,wire_length_um,827340
pcc_slice_repair,bench_drain_cycles_per_line,4
pcc_slice_repair,bench_drain_cycles_per_line_600ns,4.725
pcc_slice_repair,bench_drain_cycles_per_line_under_hits,4
pcc_slice_repair,bench_epoch_gap_cycles,354
pcc_slice_repair,bench_evict_cycles_per_line,10
pcc_slice_repair,bench_fence_latency_under_hits_ns,1480
pcc_slice_repair,bench_hit_cycles_per_line,2
pcc_slice_repair,bench_hit_cycles_per_line_during_drain,3.052
pcc_slice_repair,bench_hit_cycles_per_line_under_drain,4
pcc_slice_repair,bench_host_hit_cycles_per_line,2
pcc_slice_repair,bench_host_to_dram_read_cycles,9.71
pcc_slice_repair,bench_host_to_dram_write_cycles,10.71
pcc_slice_repair,bench_miss_mix_cycles_per_line,4.008
pcc_slice_repair,bench_mixed_cycles_per_line,1.78
pcc_slice_repair,cell_area_um2,12294.9
pcc_slice_repair,core_area_um2,53497.3
pcc_slice_repair,die_area_um2,54515.6
pcc_slice_repair,excepted_endpoints,2338
pcc_slice_repair,exceptions,26
pcc_slice_repair,hold_slack_ns,0.006825
pcc_slice_repair,max_delays_ns,5
pcc_slice_repair,period_ns,1
pcc_slice_repair,power_mw,77.5719
pcc_slice_repair,setup_slack_ns,0.100519
pcc_slice_repair,synth_cells,57332
pcc_slice_repair,timed_endpoints,79007
pcc_slice_repair,wire_length_um,828874
pcc_slice_repair_850,bench_drain_cycles_per_line,4
pcc_slice_repair_850,bench_drain_cycles_per_line_600ns,4.123
pcc_slice_repair_850,bench_drain_cycles_per_line_under_hits,4
pcc_slice_repair_850,bench_epoch_gap_cycles,310
pcc_slice_repair_850,bench_evict_cycles_per_line,9.228
pcc_slice_repair_850,bench_fence_latency_under_hits_ns,1689
pcc_slice_repair_850,bench_hit_cycles_per_line,2
pcc_slice_repair_850,bench_hit_cycles_per_line_during_drain,3.102
pcc_slice_repair_850,bench_hit_cycles_per_line_under_drain,4
pcc_slice_repair_850,bench_host_hit_cycles_per_line,2
pcc_slice_repair_850,bench_host_to_dram_read_cycles,8.95
pcc_slice_repair_850,bench_host_to_dram_write_cycles,10.22
pcc_slice_repair_850,bench_miss_mix_cycles_per_line,3.875
pcc_slice_repair_850,bench_mixed_cycles_per_line,1.704
pcc_slice_repair_850,cell_area_um2,12294.9
pcc_slice_repair_850,core_area_um2,53497.3
pcc_slice_repair_850,die_area_um2,54515.6
pcc_slice_repair_850,excepted_endpoints,2338
pcc_slice_repair_850,exceptions,26
pcc_slice_repair_850,hold_slack_ns,0.006825
pcc_slice_repair_850,max_delays_ns,6.176
pcc_slice_repair_850,period_ns,1.176
pcc_slice_repair_850,power_mw,66.5164
pcc_slice_repair_850,setup_slack_ns,0.10802
pcc_slice_repair_850,synth_cells,57332
pcc_slice_repair_850,timed_endpoints,79007
pcc_slice_repair_850,wire_length_um,828874
pcc_slice_spares,bench_drain_cycles_per_line,4
pcc_slice_spares,bench_drain_cycles_per_line_600ns,4.725
pcc_slice_spares,bench_epoch_gap_cycles,354
pcc_slice_spares,bench_evict_cycles_per_line,10
pcc_slice_spares,bench_fence_latency_under_hits_ns,2504
pcc_slice_spares,bench_hit_cycles_per_line,2
pcc_slice_spares,bench_hit_cycles_per_line_during_drain,2.512
pcc_slice_spares,bench_host_hit_cycles_per_line,2
pcc_slice_spares,bench_host_to_dram_read_cycles,9.71
pcc_slice_spares,bench_host_to_dram_write_cycles,10.71
pcc_slice_spares,bench_miss_mix_cycles_per_line,4.008
pcc_slice_spares,bench_mixed_cycles_per_line,1.78
pcc_slice_spares,cell_area_um2,12058.5
pcc_slice_spares,core_area_um2,53497.3
pcc_slice_spares,die_area_um2,54515.6
pcc_slice_spares,excepted_endpoints,1762
pcc_slice_spares,exceptions,26
pcc_slice_spares,hold_slack_ns,0.007203
pcc_slice_spares,max_delays_ns,5
pcc_slice_spares,period_ns,1
pcc_slice_spares,power_mw,76.851
pcc_slice_spares,setup_slack_ns,0.089871
pcc_slice_spares,synth_cells,59787
pcc_slice_spares,timed_endpoints,77732
pcc_slice_spares,wire_length_um,827116
pcc_slice_spares_850,bench_drain_cycles_per_line,4
pcc_slice_spares_850,bench_drain_cycles_per_line_600ns,4.123
pcc_slice_spares_850,bench_epoch_gap_cycles,310
pcc_slice_spares_850,bench_evict_cycles_per_line,9.228
pcc_slice_spares_850,bench_fence_latency_under_hits_ns,2893
pcc_slice_spares_850,bench_hit_cycles_per_line,2
pcc_slice_spares_850,bench_hit_cycles_per_line_during_drain,2.523
pcc_slice_spares_850,bench_host_hit_cycles_per_line,2
pcc_slice_spares_850,bench_host_to_dram_read_cycles,8.95
pcc_slice_spares_850,bench_host_to_dram_write_cycles,10.22
pcc_slice_spares_850,bench_miss_mix_cycles_per_line,3.875
pcc_slice_spares_850,bench_mixed_cycles_per_line,1.704
pcc_slice_spares_850,cell_area_um2,12058.5
pcc_slice_spares_850,core_area_um2,53497.3
pcc_slice_spares_850,die_area_um2,54515.6
pcc_slice_spares_850,excepted_endpoints,1762
pcc_slice_spares_850,exceptions,26
pcc_slice_spares_850,hold_slack_ns,0.007203
pcc_slice_spares_850,max_delays_ns,6.176
pcc_slice_spares_850,period_ns,1.176
pcc_slice_spares_850,power_mw,65.8239
pcc_slice_spares_850,setup_slack_ns,0.089871
pcc_slice_spares_850,synth_cells,59787
pcc_slice_spares_850,timed_endpoints,77732
pcc_slice_spares_850,wire_length_um,827116
