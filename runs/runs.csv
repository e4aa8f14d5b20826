run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_cols11,gemm_tile,synth,-8,,,,,1586.0
tile_cols12,gemm_tile,synth,-9,,,,,1723.5
tile_cols13,gemm_tile,synth,-6,,,,,1868.1
tile_cols14,gemm_tile,synth,-10,,,,,2009.6
tile_rvt,gemm_tile,3_4_detail,-12.8,-40.0,-20.7,0.0988,,2138.6
tile_noaim,gemm_tile,3_4_detail,39.3,0.0,-22.4,0.0993,,2073.6
tile_place,gemm_tile,3_4_detail,28.5,0.0,-22.4,0.0998,,2072.9
tile_cols14_place,gemm_tile,3_4_detail,7.2,0.0,-22.4,0.0987,,2420.2
tile_checks_bad,gemm_tile,checks,,,,,,
core_synth,gemm_core,synth,2,,,,,2061.5
core_proto_order,gemm_core,3_4_detail,-578.7,-19813.0,,,,
core_proto_scan,gemm_core,3_4_detail,-1907.5,-167295.5,,,,
core_proto_td,gemm_core,3_3_detail,-1107.6,-123151.7,,,,
core_proto_norepair,gemm_core,3_3_detail,-451.4,-59254.9,,,,
core_proto_repair,gemm_core,3_3_detail,-248.0,-18984.1,,,,
core_proto_rows,gemm_core,3_3_detail,-138.0,-1371.9,,,,
core_fence,gemm_core,3_3_detail,-107.6,-1185.0,-11.8,,,3228.3
core_guide,gemm_core,3_3_detail,8.6,0.0,-11.8,,,3229.0
core_feeder,gemm_core,3_3_detail,10.0,0.0,-11.4,,,3219.3
core_place,gemm_core,3_3_detail,25.3,0.0,-10.8,0.0937,,3153.1
core_checks_bad,gemm_core,check_floorplan,,,,,,
core_place_ce,gemm_core,3_3_detail,18.2,0.0,-4.5,0.0941,,3183.8
tile_tree_rvt,gemm_tile,6_final,33.9,0.0,7.1,0,0,2216.7
tile_route,gemm_tile,6_final,42.3,0.0,7.7,0,0,2234.5
tile_scan_shift,gemm_tile,scan_shift,,,,,,
tile_scan_shift_tie,gemm_tile,scan_shift,,,,,,
tile_scan_shift_long,gemm_tile,scan_shift,,,,,,
core_tree_shift,gemm_core,4_2_tree,-124.1,-13150.6,5.4,,,3425.8
core_groute_noise,gemm_core,5_1_groute,-24.0,-133.3,4.4,0,,3718.1
core_route_first,gemm_core,6_final,111.9,0.0,13.4,0,,3366.4
core_route,gemm_core,6_final,115.1,0.0,14.1,0,0,3357.2
core_sram_clock,gemm_core,4_2_tree,-8.6,-21.7,4.5,,,3401.3
core_scan_shift,gemm_core,scan_shift,,,,,,
core_scan_shift_short,gemm_core,scan_shift,,,,,,
tile_mutants,gemm_tile,mutants,,,,,,
core_mutants,gemm_core,mutants,,,,,,
tile_bench,gemm_tile,bench,,,,,,
core_bench,gemm_core,bench,,,,,,
bench_checks,gemm_core,bench_sim,,,,,,
bench_checks_bad,gemm_core,bench_sim,,,,,,
model_error_pairs,gemm_core,model_compare,,,,,,
eco_tile,gemm_tile,5_3_eco,43.9,0.0,6.7,,,2235.0
eco_core,gemm_core,5_3_eco,16.0,0.0,8.5,,,3324.0
eco_core_0da110e,gemm_core,5_3_eco,29.3,0.0,5.3,,0,3358.2
eco_core_all_ends,gemm_core,5_3_eco,14.4,0.0,9.7,,0,3359.0
eco_core_missed_only,gemm_core,5_3_eco,14.9,0.0,8.5,,0,3357.2
eco_tile_seed,gemm_tile,5_3_eco,23.9,0.0,6.8,,0,2235.0
eco_tile_tight,gemm_tile,5_3_eco,50.7,0.0,9.8,,0,2241.0
eco_signoff,gemm_tile,6_final,42.5,0.0,7.3,0,0,2235.0
eco_signoff,gemm_core,6_final,81.8,0.0,14.0,0,0,3324.0
pre_release,gemm_tile,signoff,42.5,0.0,7.25,,0,2235.0
pre_release,gemm_core,signoff,81.8,0.0,14.0,,0,3324.0
release,gemm_tile,signoff,42.5,0.0,7.25,,0,2235.0
release,gemm_core,signoff,81.8,0.0,14.0,,0,3324.0
flow_timing_parts,gemm_core,5_3_eco,87.3,0.0,14.7,,,3324.0
flow_timing_stages,gemm_tile,5_3_eco,43.9,0.0,8.1,,,2235.0
flow_timing_stages,gemm_core,5_3_eco,85.5,0.0,14.7,,,3324.0
flow_timing_stages,gemm_tile,6_1_fill,43.9,0.0,8.1,,,2235.0
flow_timing_stages,gemm_core,6_1_fill,85.5,0.0,14.7,,,3324.0
flow_timing_tight,gemm_tile,5_3_eco,50.7,0.0,10.1,,0,2235.9
flat_unannotated,gemm_core,flat_timing,44.3,,26.1,,,
stage_keys,gemm_tile,keys,,,,,,
stage_keys,gemm_core,keys,,,,,,
progress_synth,gemm_core_progress,synth,,,,,,
progress_patch,gemm_core_progress,7_1_patch,-56.3,-160.8,11.2,,0,
progress_eco,gemm_core_progress,7_2_eco,22.5,0.0,11.2,,0,3395.4
progress_full,gemm_core_progress,signoff,20.3,0.0,9.6,,0,3395.4
release_1_1,gemm_tile,signoff,42.5,0.0,7.25,,0,2235.0
release_1_1,gemm_core,signoff,81.8,0.0,14.0,,0,3324.0
release_1_1,gemm_core_progress,signoff,20.3,0.0,9.6,,0,3395.4
progress_hold,gemm_core_progress,7_2_eco,85.0,0.0,8.6,,0,3390.2
progress_hold2,gemm_core_progress,signoff,81.6,0.0,8.0,,0,3390.2
release_1_1b,gemm_tile,signoff,42.5,0.0,7.25,,0,2235.0
release_1_1b,gemm_core,signoff,81.8,0.0,14.0,,0,3324.0
release_1_1b,gemm_core_progress,signoff,81.6,0.0,8.0,,0,3390.2
hwdata_hold,gemm_core_progress,views,,,46.0,,,
late_sync,gemm_core_progress,bench_sim,,,,,,
late_sync_all,gemm_core_progress,bench_sim,,,,,,
late_sync_bad,gemm_core_progress,bench_sim,,,,,,
pass_wrap,gemm_core_progress,bench_sim,,,,,,
pass_wrap_bad,gemm_core_progress,bench_sim,,,,,,
release_1_1c,gemm_tile,signoff,42.5,0.0,7.25,,0,2235.0
release_1_1c,gemm_core,signoff,81.8,0.0,14.0,,0,3324.0
release_1_1c,gemm_core_progress,signoff,81.6,0.0,8.0,,0,3390.2
release_1_1d,gemm_tile,signoff,42.5,0.0,7.25,,0,2235.0
release_1_1d,gemm_core,signoff,81.8,0.0,14.0,,0,3324.0
release_1_1d,gemm_core_progress,signoff,81.6,0.0,8.0,,0,3390.2
grade_trial,gemm_tile_1200,3_4_detail,35.8,0.0,,,,2062.1
grade_trial,gemm_tile_1200,5_3_eco,31.4,0.0,5.7,,0,2149.2
grade_trial,gemm_core_1200,3_3_detail,62.0,0.0,,,,3062.0
grade_trial,gemm_core_1200,5_3_eco,,,,,0,3032.0
grade_signoff,gemm_tile_1200,signoff,30.6,0.0,4.2,,0,2149.2
grade_signoff,gemm_core_1200,signoff,27.5,0.0,9.0,,0,3037.4
ci_grade,ci,ci,,,,,,
ci_grade2,ci,ci,,,,,,
grade_sim,gemm_core_1200,simulation,,,,,,
release_1_2,gemm_tile_1200,signoff,30.6,0.0,4.2,,0,2149.2
release_1_2,gemm_core_1200,signoff,27.5,0.0,9.0,,0,3037.4
ci_grade3,ci,ci,,,,,,
grade_sim_trace,gemm_core_1200,simulation,,,,,,
input_hold,gemm_core_1200,analysis,,,,,,
spare_cost,scratch,estimate,,,,,,
spare_build,gemm_tile_1200_spare,final,38.8,0.0,5.1,,0,
spare_build,gemm_core_1200_spare,final,65.5,0.0,8.0,,0,
spare_signoff,gemm_tile_1200_spare,signoff,36.7,0.0,3.0,,0,2176.1
spare_signoff,gemm_core_1200_spare,signoff,67.5,0.0,5.4,,0,3019.4
spare_trial,gemm_tile_1200_spare_trial,signoff,36.7,0.0,3.0,,0,
spare_trial,gemm_core_1200_spare_trial,signoff,67.5,0.0,5.4,,0,
spare_checks_bad,gemm_tile_1200_spare,checks,,,,,,
ci_spare,ci,ci,,,,,,
spare_signoff,gemm_core_1200_spare,signoff,71.5,0.0,8.1,,0,3019.9
spare_trial,gemm_core_1200_spare_trial,signoff,67.9,0.0,8.1,,0,
spare_trial,gemm_tile_1200_spare_trial,signoff-xor,36.7,0.0,3.0,,0,
spare_trial,gemm_core_1200_spare_trial,signoff-xor,9.9,0.0,8.1,,0,
release_1_3,gemm_tile_1200_spare,signoff,36.7,0.0,3.0,,0,2176.1
release_1_3,gemm_core_1200_spare,signoff,71.5,0.0,8.1,,0,3019.9
ci_release_1_3,ci,ci,,,,,,
metal_signoff,gemm_core_1200_metal,metal-layout1,69.4,0.0,10.9,,0,
metal_signoff,gemm_core_1200_metal,signoff-layout1,71.5,0.0,8.1,,0,3019.9
metal_signoff,gemm_core_1200_metal,metal,69.4,0.0,10.9,,0,
metal_signoff,gemm_core_1200_metal,signoff,71.5,0.0,8.1,,0,3019.9
metal_bench,gemm_core_1200_metal,bench,,,,,,
ci_metal,ci,ci,,,,,,
release_1_4,gemm_core_1200_metal,signoff,71.5,0.0,8.1,,0,3019.9
power_activity,gemm_core_1200_metal,simulation,,,,,,
power_trials,gemm_tile_1200_power_trial,4_2_tree,28.0,,2.4,,,2176.0
power_trials,gemm_tile_1200_power_trial,4_2_tree-small_leaves,17.5,,5.9,,,2166.1
power_trials,gemm_tile_1200_power_trial,4_2_tree-wide_clusters,15.0,,6.2,,,2169.6
power_trials,gemm_tile_1200_spare,whatif-threshold,3.8,,3.1,,,
power_trials,gemm_tile_1200_spare,whatif-drive,24.2,,1.4,,,
power_trials,gemm_core_1200_metal,whatif-threshold,-67.1,,8.0,,,
power_trials,gemm_core_1200_metal,whatif-drive,-3.6,,8.0,,,
power_report,gemm_core_1200_metal,analysis,,,,,,
reset_views,gemm_core_1200_metal,views,,,,,,
signoff_steps,all,signoff,,,,,,
signoff_steps_b,all,signoff,,,,,,
ci_steps,ci,ci,,,,,,
signoff_steps_c,all,signoff,,,,,,
ci_steps_b,ci,ci,,,,,,
low_power_bench,gemm_core_1200_low_power,simulation,,,,,,
low_power_bench,gemm_tile_1200_low_power,simulation,,,,,,
low_power_tile,gemm_tile_1200_low_power,3_4_detail,0.7,,,,,
low_power_tile,gemm_tile_1200_low_power,signoff,26.3,,5.0,,,2302.8
low_power_core,gemm_core_1200_low_power,signoff,52.8,,4.3,,,
abutment_budget,gemm_tile_1200_spare,analysis,,,,,,
power_goal,gemm_tile_1200_low_power,signoff,26.1,,5.4,,,2228.3
power_goal,gemm_core_1200_low_power,signoff,64.1,,5.8,,,2944.6
power_goal,gemm_core_1200_low_power,signoff-sram_levels,,,,,,
low_power_checks,gemm_core_1200_low_power,own_checks,28.4,,6.0,,,
power_report_1_5,gemm_core_1200_low_power,analysis,,,,,,
ci_low_power,ci,ci,,,,,,
ci_low_power_b,ci,ci,,,,,,
port_lift,gemm_core_1200_low_power,signoff-clocks,,,,,,
zero_operand,gemm_tile_1200_low_power,signoff,24.0,,5.7,,,2087.1
port_lift,gemm_core_1200_low_power,signoff,52.1,,9.8,,,2996.8
low_power_checks,gemm_core_1200_low_power,own_checks,26.0,,7.2,,,
ci_low_power_c,ci,ci,,,,,,
release_1_5,all,signoff,,,,,,
ci_low_power_d,ci,ci,,,,,,
ci_release_1_5b,ci,ci,,,,,,
release_1_5b,all,signoff,,,,,,
mend,gemm_core_1200_low_power_mend,signoff,64.9,,6.8,,,3016.5
mend,gemm_core_1200_low_power_mend,own_checks,26.0,,7.2,,,
ci_mend_a,ci,ci,,,,,,
ci_mend,ci,ci,,,,,,
ci_mend_b,ci,ci,,,,,,
metal_mend,gemm_core_1200_metal_mend,metal,66.5,,10.9,,0,
metal_mend,gemm_core_1200_metal_mend,signoff,62.5,,8.0,,,3019.9
metal_mend,gemm_core_1200_metal_mend,own_checks,38.8,,6.5,,,
ci_metal_mend_a,ci,ci,,,,,,
ci_metal_mend,ci,ci,,,,,,
release_1_7,all,signoff,,,,,,
release_1_7,gemm_core_1200_low_power_mend,signoff,64.9,,6.8,,,3016.5
release_1_7,gemm_core_1200_metal_mend,signoff,62.5,,8.0,,,3019.9
ci_release_1_7,ci,ci,,,,,,
