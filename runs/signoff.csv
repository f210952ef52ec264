name,figure,value
iommu_slice,bench_hit_latency_cycles,4
iommu_slice,bench_invalidation_cycles,3
iommu_slice,bench_translations_per_kcycle,1000
iommu_slice,cell_area_um2,4202.86
iommu_slice,core_area_um2,10469.6
iommu_slice,die_area_um2,11430.7
iommu_slice,excepted_endpoints,0
iommu_slice,exceptions,4
iommu_slice,hold_slack_ns,0.010365
iommu_slice,period_ns,1
iommu_slice,power_mw,26.1395
iommu_slice,setup_slack_ns,0.032148
iommu_slice,synth_cells,17434
iommu_slice,timed_endpoints,28772
iommu_slice,wire_length_um,176956
iommu_slice_1100,bench_hit_latency_cycles,4
iommu_slice_1100,bench_invalidation_cycles,3
iommu_slice_1100,bench_translations_per_kcycle,1000
iommu_slice_1100,cell_area_um2,4225.84
iommu_slice_1100,core_area_um2,10469.6
iommu_slice_1100,die_area_um2,11430.7
iommu_slice_1100,excepted_endpoints,0
iommu_slice_1100,exceptions,4
iommu_slice_1100,hold_slack_ns,0.00606
iommu_slice_1100,period_ns,0.909
iommu_slice_1100,power_mw,28.9492
iommu_slice_1100,setup_slack_ns,0.026072
iommu_slice_1100,synth_cells,17625
iommu_slice_1100,timed_endpoints,28788
iommu_slice_1100,wire_length_um,176575
iommu_slice_1100_a1,bench_hit_latency_cycles,4
iommu_slice_1100_a1,bench_invalidation_cycles,3
iommu_slice_1100_a1,bench_translations_per_kcycle,1000
iommu_slice_1100_a1,cell_area_um2,4277.86
iommu_slice_1100_a1,core_area_um2,10469.6
iommu_slice_1100_a1,die_area_um2,11430.7
iommu_slice_1100_a1,excepted_endpoints,0
iommu_slice_1100_a1,exceptions,4
iommu_slice_1100_a1,hold_slack_ns,0.00844
iommu_slice_1100_a1,period_ns,0.909
iommu_slice_1100_a1,power_mw,28.9373
iommu_slice_1100_a1,setup_slack_ns,0.029006
iommu_slice_1100_a1,synth_cells,17838
iommu_slice_1100_a1,timed_endpoints,28804
iommu_slice_1100_a1,wire_length_um,175308
iommu_slice_a1,bench_hit_latency_cycles,4
iommu_slice_a1,bench_invalidation_cycles,3
iommu_slice_a1,bench_translations_per_kcycle,1000
iommu_slice_a1,cell_area_um2,4199.42
iommu_slice_a1,core_area_um2,10469.6
iommu_slice_a1,die_area_um2,11430.7
iommu_slice_a1,excepted_endpoints,0
iommu_slice_a1,exceptions,4
iommu_slice_a1,hold_slack_ns,0.010264
iommu_slice_a1,period_ns,1
iommu_slice_a1,power_mw,26.2054
iommu_slice_a1,setup_slack_ns,0.030463
iommu_slice_a1,synth_cells,17640
iommu_slice_a1,timed_endpoints,28804
iommu_slice_a1,wire_length_um,175821
iommu_slice_eco,bench_hit_latency_cycles,4
iommu_slice_eco,bench_invalidation_cycles,3
iommu_slice_eco,bench_translations_per_kcycle,1000
iommu_slice_eco,cell_area_um2,4209.35
iommu_slice_eco,core_area_um2,10469.6
iommu_slice_eco,die_area_um2,11430.7
iommu_slice_eco,excepted_endpoints,0
iommu_slice_eco,exceptions,4
iommu_slice_eco,hold_slack_ns,0.010362
iommu_slice_eco,period_ns,1
iommu_slice_eco,power_mw,26.1444
iommu_slice_eco,setup_slack_ns,0.031074
iommu_slice_eco,synth_cells,17752
iommu_slice_eco,timed_endpoints,28788
iommu_slice_eco,wire_length_um,177627
iommu_top,bench_hit_latency_cycles,4
iommu_top,bench_invalidation_cycles,3
iommu_top,bench_translations_per_kcycle,1000
iommu_top,cell_area_um2,5773.67
iommu_top,core_area_um2,164597
iommu_top,die_area_um2,167915
iommu_top,excepted_endpoints,4
iommu_top,exceptions,8
iommu_top,hold_slack_ns,0.000912
iommu_top,max_delays_ns,3
iommu_top,period_ns,1
iommu_top,power_mw,216.668
iommu_top,setup_slack_ns,0.020553
iommu_top,synth_cells,18937
iommu_top,timed_endpoints,31610
iommu_top,wire_length_um,579442
iommu_top_1100,bench_hit_latency_cycles,4
iommu_top_1100,bench_invalidation_cycles,3
iommu_top_1100,bench_translations_per_kcycle,1000
iommu_top_1100,cell_area_um2,6040.07
iommu_top_1100,core_area_um2,164597
iommu_top_1100,die_area_um2,167915
iommu_top_1100,excepted_endpoints,4
iommu_top_1100,exceptions,8
iommu_top_1100,hold_slack_ns,0.005308
iommu_top_1100,max_delays_ns,2.727
iommu_top_1100,period_ns,0.909
iommu_top_1100,power_mw,239.747
iommu_top_1100,setup_slack_ns,0.025109
iommu_top_1100,synth_cells,19132
iommu_top_1100,timed_endpoints,31610
iommu_top_1100,wire_length_um,581002
iommu_top_1100_a1,bench_hit_latency_cycles,4
iommu_top_1100_a1,bench_invalidation_cycles,3
iommu_top_1100_a1,bench_translations_per_kcycle,1000
iommu_top_1100_a1,cell_area_um2,5380.25
iommu_top_1100_a1,core_area_um2,164597
iommu_top_1100_a1,die_area_um2,167915
iommu_top_1100_a1,excepted_endpoints,4
iommu_top_1100_a1,exceptions,8
iommu_top_1100_a1,hold_slack_ns,0.002305
iommu_top_1100_a1,max_delays_ns,2.727
iommu_top_1100_a1,period_ns,0.909
iommu_top_1100_a1,power_mw,239.199
iommu_top_1100_a1,setup_slack_ns,0.025403
iommu_top_1100_a1,synth_cells,19878
iommu_top_1100_a1,timed_endpoints,31752
iommu_top_1100_a1,wire_length_um,585030
iommu_top_a1,bench_hit_latency_cycles,4
iommu_top_a1,bench_invalidation_cycles,3
iommu_top_a1,bench_translations_per_kcycle,1000
iommu_top_a1,cell_area_um2,5602.19
iommu_top_a1,core_area_um2,164597
iommu_top_a1,die_area_um2,167915
iommu_top_a1,excepted_endpoints,4
iommu_top_a1,exceptions,8
iommu_top_a1,hold_slack_ns,0.008376
iommu_top_a1,max_delays_ns,3
iommu_top_a1,period_ns,1
iommu_top_a1,power_mw,216.818
iommu_top_a1,setup_slack_ns,0.021848
iommu_top_a1,synth_cells,19464
iommu_top_a1,timed_endpoints,31752
iommu_top_a1,wire_length_um,576673
iommu_top_eco,bench_hit_latency_cycles,4
iommu_top_eco,bench_invalidation_cycles,3
iommu_top_eco,bench_translations_per_kcycle,1000
iommu_top_eco,cell_area_um2,5773.67
iommu_top_eco,core_area_um2,164597
iommu_top_eco,die_area_um2,167915
iommu_top_eco,excepted_endpoints,4
iommu_top_eco,exceptions,8
iommu_top_eco,hold_slack_ns,0.000765
iommu_top_eco,max_delays_ns,3
iommu_top_eco,period_ns,1
iommu_top_eco,power_mw,216.707
iommu_top_eco,setup_slack_ns,0.020476
iommu_top_eco,synth_cells,18937
iommu_top_eco,timed_endpoints,31610
iommu_top_eco,wire_length_um,579428
