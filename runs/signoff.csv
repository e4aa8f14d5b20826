name,figure,value
gemm_tile,bench_accept_pct,96.2
gemm_tile,bench_cycles,1376
gemm_tile,cell_area_um2,2234.49
gemm_tile,core_area_um2,3317.78
gemm_tile,die_area_um2,3586.29
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,2
gemm_tile,hold_slack_ns,0.007708
gemm_tile,period_ns,0.941
gemm_tile,power_mw,6.89739
gemm_tile,setup_slack_ns,0.042304
gemm_tile,synth_cells,11546
gemm_tile,timed_endpoints,17682
gemm_tile,wire_length_um,48589.4
