name,figure,value
ire_part,bench_expanded_zero_pct,50
ire_part,bench_expansion_lanes,8
ire_part,bench_independent_expanded_zero_pct,50
ire_part,bench_independent_pixel_cycles,33.37
ire_part,bench_independent_projection_zero_pct,50
ire_part,bench_pixel_cycles,34.26
ire_part,bench_projection_zero_pct,50
ire_part,cell_area_um2,4556.03
ire_part,core_area_um2,15607
ire_part,die_area_um2,15879.5
ire_part,excepted_endpoints,0
ire_part,exceptions,2
ire_part,hold_slack_ns,0.009824
ire_part,period_ns,0.941
ire_part,power_mw,42.9493
ire_part,setup_slack_ns,0.054668
ire_part,synth_cells,22262
ire_part,timed_endpoints,35894
ire_part,wire_length_um,171280
ire_part_eco,bench_expanded_zero_pct,50
ire_part_eco,bench_expansion_lanes,8
ire_part_eco,bench_independent_expanded_zero_pct,50
ire_part_eco,bench_independent_pixel_cycles,33.37
ire_part_eco,bench_independent_projection_zero_pct,50
ire_part_eco,bench_pixel_cycles,34.26
ire_part_eco,bench_projection_zero_pct,50
ire_part_eco,cell_area_um2,4556.03
ire_part_eco,core_area_um2,15607
ire_part_eco,die_area_um2,15879.5
ire_part_eco,excepted_endpoints,0
ire_part_eco,exceptions,2
ire_part_eco,hold_slack_ns,0.009971
ire_part_eco,period_ns,0.941
ire_part_eco,power_mw,42.9628
ire_part_eco,setup_slack_ns,0.054668
ire_part_eco,synth_cells,22262
ire_part_eco,timed_endpoints,35896
ire_part_eco,wire_length_um,171342
ire_top,bench_expanded_zero_pct,50
ire_top,bench_expansion_lanes,8
ire_top,bench_independent_expanded_zero_pct,50
ire_top,bench_independent_pixel_cycles,33.37
ire_top,bench_independent_projection_zero_pct,50
ire_top,bench_pixel_cycles,34.26
ire_top,bench_projection_zero_pct,50
ire_top,cell_area_um2,3333.53
ire_top,core_area_um2,173946
ire_top,die_area_um2,174400
ire_top,excepted_endpoints,10252
ire_top,exceptions,18
ire_top,hold_slack_ns,0.010289
ire_top,max_delays_ns,15.941
ire_top,period_ns,0.941
ire_top,pixel_overhead_cycles,2.26
ire_top,power_mw,350.801
ire_top,setup_slack_ns,0.044928
ire_top,synth_cells,12204
ire_top,timed_endpoints,25365
ire_top,wire_length_um,414835
ire_top_eco,bench_expanded_zero_pct,50
ire_top_eco,bench_expansion_lanes,8
ire_top_eco,bench_independent_expanded_zero_pct,50
ire_top_eco,bench_independent_pixel_cycles,33.37
ire_top_eco,bench_independent_projection_zero_pct,50
ire_top_eco,bench_pixel_cycles,34.26
ire_top_eco,bench_projection_zero_pct,50
ire_top_eco,cell_area_um2,3414.27
ire_top_eco,core_area_um2,173946
ire_top_eco,die_area_um2,174400
ire_top_eco,excepted_endpoints,10366
ire_top_eco,exceptions,17
ire_top_eco,hold_slack_ns,0.009698
ire_top_eco,max_delays_ns,15.941
ire_top_eco,period_ns,0.941
ire_top_eco,pixel_overhead_cycles,2.26
ire_top_eco,power_mw,351.231
ire_top_eco,setup_slack_ns,0.029387
ire_top_eco,synth_cells,12689
ire_top_eco,timed_endpoints,25534
ire_top_eco,wire_length_um,431703
