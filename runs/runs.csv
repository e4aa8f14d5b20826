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
