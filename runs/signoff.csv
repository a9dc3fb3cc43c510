name,figure,value
sce,bench_build_cycles,46039
sce,bench_build_cycles_ab_column,36727
sce,bench_build_cycles_empty_even,44111
sce,bench_build_cycles_empty_odd,44157
sce,bench_build_cycles_empty_run,44354
sce,bench_build_cycles_empty_straddle,47951
sce,bench_build_cycles_empty_strings,17726
sce,bench_build_cycles_header_runs,43263
sce,bench_build_cycles_header_stagger,51686
sce,bench_build_cycles_one_byte,28691
sce,bench_build_cycles_one_string,60973
sce,bench_build_cycles_short_strings,33695
sce,bench_build_cycles_two_strings,61016
sce,bench_build_cycles_walk_worst,60769
sce,bench_code_bytes_ab_column,8192
sce,bench_code_bytes_short_strings,6000
sce,bench_lookups_per_kcycle,1981
sce,bench_lookups_per_kcycle_1k,1769
sce,bench_lookups_per_kcycle_64,1962
sce,bench_strings_per_kcycle_one_segment,500
sce,cell_area_um2,15477.8
sce,core_area_um2,49726
sce,die_area_um2,52488
sce,excepted_endpoints,156
sce,exceptions,26
sce,hold_slack_ns,0.00647
sce,max_delays_ns,11
sce,period_ns,1
sce,power_mw,85.8294
sce,setup_slack_ns,0.050353
sce,synth_cells,96575
sce,timed_endpoints,159756
sce,wire_length_um,793090
sce_1050,bench_build_cycles,46039
sce_1050,bench_build_cycles_ab_column,36727
sce_1050,bench_build_cycles_empty_even,44111
sce_1050,bench_build_cycles_empty_odd,44157
sce_1050,bench_build_cycles_empty_run,44354
sce_1050,bench_build_cycles_empty_straddle,47951
sce_1050,bench_build_cycles_empty_strings,17726
sce_1050,bench_build_cycles_header_runs,43263
sce_1050,bench_build_cycles_header_stagger,51686
sce_1050,bench_build_cycles_one_byte,28691
sce_1050,bench_build_cycles_one_string,60973
sce_1050,bench_build_cycles_short_strings,33695
sce_1050,bench_build_cycles_two_strings,61016
sce_1050,bench_build_cycles_walk_worst,60769
sce_1050,bench_code_bytes_ab_column,8192
sce_1050,bench_code_bytes_short_strings,6000
sce_1050,bench_lookups_per_kcycle,1981
sce_1050,bench_lookups_per_kcycle_1k,1769
sce_1050,bench_lookups_per_kcycle_64,1962
sce_1050,bench_strings_per_kcycle_one_segment,500
sce_1050,cell_area_um2,15477.8
sce_1050,core_area_um2,49726
sce_1050,die_area_um2,52488
sce_1050,excepted_endpoints,156
sce_1050,exceptions,26
sce_1050,hold_slack_ns,0.00647
sce_1050,max_delays_ns,10.952
sce_1050,period_ns,0.952
sce_1050,power_mw,90.07
sce_1050,setup_slack_ns,0.002353
sce_1050,synth_cells,96575
sce_1050,timed_endpoints,159756
sce_1050,wire_length_um,793090
