name,figure,value
gemm_core,bench_accept_pct,96.2
gemm_core,bench_cycles,1376
gemm_core,cell_area_um2,3323.96
gemm_core,core_area_um2,82574.4
gemm_core,die_area_um2,84012.3
gemm_core,excepted_endpoints,2560
gemm_core,exceptions,10
gemm_core,hold_slack_ns,0.013993
gemm_core,max_delays_ns,5.941
gemm_core,period_ns,0.941
gemm_core,power_mw,156.681
gemm_core,setup_slack_ns,0.081775
gemm_core,synth_cells,11295
gemm_core,timed_endpoints,43169
gemm_core,wire_length_um,364333
gemm_core_1200,bench_accept_pct,96.2
gemm_core_1200,bench_cycles,1376
gemm_core_1200,cell_area_um2,3037.36
gemm_core_1200,core_area_um2,82574.4
gemm_core_1200,die_area_um2,84012.3
gemm_core_1200,excepted_endpoints,2978
gemm_core_1200,exceptions,10
gemm_core_1200,hold_slack_ns,0.009042
gemm_core_1200,max_delays_ns,5.833
gemm_core_1200,period_ns,0.833
gemm_core_1200,power_mw,168.257
gemm_core_1200,setup_slack_ns,0.027518
gemm_core_1200,synth_cells,11753
gemm_core_1200,timed_endpoints,43816
gemm_core_1200,wire_length_um,362304
gemm_core_1200_low_power,bench_accept_pct,96.2
gemm_core_1200_low_power,bench_cycles,1376
gemm_core_1200_low_power,cell_area_um2,2996.82
gemm_core_1200_low_power,core_area_um2,82574.4
gemm_core_1200_low_power,die_area_um2,84012.3
gemm_core_1200_low_power,excepted_endpoints,3066
gemm_core_1200_low_power,exceptions,10
gemm_core_1200_low_power,hold_slack_ns,0.009828
gemm_core_1200_low_power,max_delays_ns,5.833
gemm_core_1200_low_power,period_ns,0.833
gemm_core_1200_low_power,power_mw,153.759
gemm_core_1200_low_power,setup_slack_ns,0.05208
gemm_core_1200_low_power,synth_cells,11017
gemm_core_1200_low_power,timed_endpoints,43982
gemm_core_1200_low_power,wire_length_um,362293
gemm_core_1200_low_power_mend,bench_accept_pct,96.2
gemm_core_1200_low_power_mend,bench_cycles,1376
gemm_core_1200_low_power_mend,cell_area_um2,3016.5
gemm_core_1200_low_power_mend,core_area_um2,82574.4
gemm_core_1200_low_power_mend,die_area_um2,84012.3
gemm_core_1200_low_power_mend,excepted_endpoints,2930
gemm_core_1200_low_power_mend,exceptions,10
gemm_core_1200_low_power_mend,hold_slack_ns,0.006786
gemm_core_1200_low_power_mend,max_delays_ns,5.833
gemm_core_1200_low_power_mend,period_ns,0.833
gemm_core_1200_low_power_mend,power_mw,153.894
gemm_core_1200_low_power_mend,setup_slack_ns,0.064917
gemm_core_1200_low_power_mend,synth_cells,10690
gemm_core_1200_low_power_mend,timed_endpoints,43877
gemm_core_1200_low_power_mend,wire_length_um,369389
gemm_core_1200_metal,bench_accept_pct,96.2
gemm_core_1200_metal,bench_cycles,1376
gemm_core_1200_metal,cell_area_um2,3019.93
gemm_core_1200_metal,core_area_um2,82574.4
gemm_core_1200_metal,die_area_um2,84012.3
gemm_core_1200_metal,excepted_endpoints,2986
gemm_core_1200_metal,exceptions,10
gemm_core_1200_metal,hold_slack_ns,0.008089
gemm_core_1200_metal,max_delays_ns,5.833
gemm_core_1200_metal,period_ns,0.833
gemm_core_1200_metal,power_mw,167.666
gemm_core_1200_metal,setup_slack_ns,0.071526
gemm_core_1200_metal,synth_cells,11757
gemm_core_1200_metal,timed_endpoints,43928
gemm_core_1200_metal,wire_length_um,363222
gemm_core_1200_metal_mend,bench_accept_pct,96.2
gemm_core_1200_metal_mend,bench_cycles,1376
gemm_core_1200_metal_mend,cell_area_um2,3019.93
gemm_core_1200_metal_mend,core_area_um2,82574.4
gemm_core_1200_metal_mend,die_area_um2,84012.3
gemm_core_1200_metal_mend,excepted_endpoints,2998
gemm_core_1200_metal_mend,exceptions,10
gemm_core_1200_metal_mend,hold_slack_ns,0.008
gemm_core_1200_metal_mend,max_delays_ns,5.833
gemm_core_1200_metal_mend,period_ns,0.833
gemm_core_1200_metal_mend,power_mw,167.668
gemm_core_1200_metal_mend,setup_slack_ns,0.062534
gemm_core_1200_metal_mend,synth_cells,11799
gemm_core_1200_metal_mend,timed_endpoints,43933
gemm_core_1200_metal_mend,wire_length_um,364208
gemm_core_1200_spare,bench_accept_pct,96.2
gemm_core_1200_spare,bench_cycles,1376
gemm_core_1200_spare,cell_area_um2,3019.93
gemm_core_1200_spare,core_area_um2,82574.4
gemm_core_1200_spare,die_area_um2,84012.3
gemm_core_1200_spare,excepted_endpoints,2980
gemm_core_1200_spare,exceptions,10
gemm_core_1200_spare,hold_slack_ns,0.008086
gemm_core_1200_spare,max_delays_ns,5.833
gemm_core_1200_spare,period_ns,0.833
gemm_core_1200_spare,power_mw,167.665
gemm_core_1200_spare,setup_slack_ns,0.071526
gemm_core_1200_spare,synth_cells,11739
gemm_core_1200_spare,timed_endpoints,43922
gemm_core_1200_spare,wire_length_um,362942
gemm_core_progress,bench_accept_pct,96.2
gemm_core_progress,bench_cycles,1376
gemm_core_progress,cell_area_um2,3390.2
gemm_core_progress,core_area_um2,82574.4
gemm_core_progress,die_area_um2,84012.3
gemm_core_progress,excepted_endpoints,2982
gemm_core_progress,exceptions,10
gemm_core_progress,hold_slack_ns,0.008023
gemm_core_progress,max_delays_ns,5.941
gemm_core_progress,period_ns,0.941
gemm_core_progress,power_mw,156.72
gemm_core_progress,setup_slack_ns,0.08164
gemm_core_progress,synth_cells,11692
gemm_core_progress,timed_endpoints,43818
gemm_core_progress,wire_length_um,372020
gemm_tile,bench_accept_pct,96.2
gemm_tile,bench_cycles,1376
gemm_tile,cell_area_um2,2234.95
gemm_tile,core_area_um2,3317.78
gemm_tile,die_area_um2,3586.29
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,2
gemm_tile,hold_slack_ns,0.00725
gemm_tile,period_ns,0.941
gemm_tile,power_mw,6.89762
gemm_tile,setup_slack_ns,0.042531
gemm_tile,synth_cells,11546
gemm_tile,timed_endpoints,17682
gemm_tile,wire_length_um,48604.9
gemm_tile_1200,bench_accept_pct,96.2
gemm_tile_1200,bench_cycles,1376
gemm_tile_1200,cell_area_um2,2149.22
gemm_tile_1200,core_area_um2,3317.78
gemm_tile_1200,die_area_um2,3586.29
gemm_tile_1200,excepted_endpoints,0
gemm_tile_1200,exceptions,2
gemm_tile_1200,hold_slack_ns,0.004247
gemm_tile_1200,period_ns,0.833
gemm_tile_1200,power_mw,7.6821
gemm_tile_1200,setup_slack_ns,0.030623
gemm_tile_1200,synth_cells,11673
gemm_tile_1200,timed_endpoints,17682
gemm_tile_1200,wire_length_um,49645
gemm_tile_1200_low_power,bench_accept_pct,96.2
gemm_tile_1200_low_power,bench_cycles,1376
gemm_tile_1200_low_power,cell_area_um2,2087.05
gemm_tile_1200_low_power,core_area_um2,3317.78
gemm_tile_1200_low_power,die_area_um2,3586.29
gemm_tile_1200_low_power,excepted_endpoints,0
gemm_tile_1200_low_power,exceptions,2
gemm_tile_1200_low_power,hold_slack_ns,0.005659
gemm_tile_1200_low_power,period_ns,0.833
gemm_tile_1200_low_power,power_mw,7.74688
gemm_tile_1200_low_power,setup_slack_ns,0.024021
gemm_tile_1200_low_power,synth_cells,11673
gemm_tile_1200_low_power,timed_endpoints,17736
gemm_tile_1200_low_power,wire_length_um,48320.9
gemm_tile_1200_spare,bench_accept_pct,96.2
gemm_tile_1200_spare,bench_cycles,1376
gemm_tile_1200_spare,cell_area_um2,2176.05
gemm_tile_1200_spare,core_area_um2,3317.78
gemm_tile_1200_spare,die_area_um2,3586.29
gemm_tile_1200_spare,excepted_endpoints,0
gemm_tile_1200_spare,exceptions,2
gemm_tile_1200_spare,hold_slack_ns,0.003021
gemm_tile_1200_spare,period_ns,0.833
gemm_tile_1200_spare,power_mw,7.66093
gemm_tile_1200_spare,setup_slack_ns,0.036736
gemm_tile_1200_spare,synth_cells,11673
gemm_tile_1200_spare,timed_endpoints,17736
gemm_tile_1200_spare,wire_length_um,50704.3
