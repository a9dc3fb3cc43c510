name,figure,value
sce,bench_build_cycles,46043
sce,bench_build_cycles_ab_column,36728
sce,bench_build_cycles_empty_strings,57129
sce,bench_build_cycles_one_byte,28691
sce,bench_build_cycles_one_string,60973
sce,bench_build_cycles_short_strings,33780
sce,bench_build_cycles_two_strings,61016
sce,bench_code_bytes_ab_column,8192
sce,bench_code_bytes_short_strings,6000
sce,bench_lookups_per_kcycle,1978
sce,bench_lookups_per_kcycle_1k,1766
sce,bench_lookups_per_kcycle_64,1967
sce,cell_area_um2,15155.7
sce,core_area_um2,49726
sce,die_area_um2,52488
sce,excepted_endpoints,200
sce,exceptions,26
sce,hold_slack_ns,0.010375
sce,max_delays_ns,11
sce,period_ns,1
sce,power_mw,84.99
sce,setup_slack_ns,0.021903
sce,synth_cells,95617
sce,timed_endpoints,159346
sce,wire_length_um,775777
