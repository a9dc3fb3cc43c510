name,figure,value
sce,bench_build_cycles,46039
sce,bench_build_cycles_ab_column,36731
sce,bench_build_cycles_empty_even,42811
sce,bench_build_cycles_empty_odd,42859
sce,bench_build_cycles_empty_run,43054
sce,bench_build_cycles_empty_straddle,46667
sce,bench_build_cycles_empty_strings,16426
sce,bench_build_cycles_header_runs,30083
sce,bench_build_cycles_header_stagger,51686
sce,bench_build_cycles_one_byte,28691
sce,bench_build_cycles_one_string,60973
sce,bench_build_cycles_run_beats,17844
sce,bench_build_cycles_run_lengths,21819
sce,bench_build_cycles_run_mixed,48405
sce,bench_build_cycles_run_stagger,49530
sce,bench_build_cycles_run_straddle,53528
sce,bench_build_cycles_short_strings,33695
sce,bench_build_cycles_two_strings,61016
sce,bench_build_cycles_walk_worst,58869
sce,bench_code_bytes_ab_column,8192
sce,bench_code_bytes_short_strings,6000
sce,bench_lookups_per_kcycle,1983
sce,bench_lookups_per_kcycle_1k,1770
sce,bench_lookups_per_kcycle_64,1967
sce,bench_strings_per_kcycle_one_segment,500
sce,cell_area_um2,15757.7
sce,core_area_um2,49726
sce,die_area_um2,52488
sce,excepted_endpoints,168
sce,exceptions,26
sce,hold_slack_ns,0.011735
sce,max_delays_ns,11
sce,period_ns,1
sce,power_mw,87.2342
sce,setup_slack_ns,0.053638
sce,synth_cells,99429
sce,timed_endpoints,161288
sce,wire_length_um,816159
sce_1050,bench_build_cycles,46039
sce_1050,bench_build_cycles_ab_column,36731
sce_1050,bench_build_cycles_empty_even,42811
sce_1050,bench_build_cycles_empty_odd,42859
sce_1050,bench_build_cycles_empty_run,43054
sce_1050,bench_build_cycles_empty_straddle,46667
sce_1050,bench_build_cycles_empty_strings,16426
sce_1050,bench_build_cycles_header_runs,30083
sce_1050,bench_build_cycles_header_stagger,51686
sce_1050,bench_build_cycles_one_byte,28691
sce_1050,bench_build_cycles_one_string,60973
sce_1050,bench_build_cycles_run_beats,17844
sce_1050,bench_build_cycles_run_lengths,21819
sce_1050,bench_build_cycles_run_mixed,48405
sce_1050,bench_build_cycles_run_stagger,49530
sce_1050,bench_build_cycles_run_straddle,53528
sce_1050,bench_build_cycles_short_strings,33695
sce_1050,bench_build_cycles_two_strings,61016
sce_1050,bench_build_cycles_walk_worst,58869
sce_1050,bench_code_bytes_ab_column,8192
sce_1050,bench_code_bytes_short_strings,6000
sce_1050,bench_lookups_per_kcycle,1983
sce_1050,bench_lookups_per_kcycle_1k,1770
sce_1050,bench_lookups_per_kcycle_64,1967
sce_1050,bench_strings_per_kcycle_one_segment,500
sce_1050,cell_area_um2,15757.7
sce_1050,core_area_um2,49726
sce_1050,die_area_um2,52488
sce_1050,excepted_endpoints,168
sce_1050,exceptions,26
sce_1050,hold_slack_ns,0.011735
sce_1050,max_delays_ns,10.952
sce_1050,period_ns,0.952
sce_1050,power_mw,91.5467
sce_1050,setup_slack_ns,0.005638
sce_1050,synth_cells,99429
sce_1050,timed_endpoints,161288
sce_1050,wire_length_um,816159
