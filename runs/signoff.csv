name,figure,value
sce,bench_build_cycles,45927
sce,bench_build_cycles_ab_column,34000
sce,bench_build_cycles_empty_strings,48937
sce,bench_build_cycles_one_byte,28690
sce,bench_build_cycles_one_string,60974
sce,bench_build_cycles_short_strings,32100
sce,bench_build_cycles_two_strings,61016
sce,bench_code_bytes_ab_column,8192
sce,bench_code_bytes_short_strings,6000
sce,bench_lookups_per_kcycle,1978
sce,bench_lookups_per_kcycle_1k,1767
sce,bench_lookups_per_kcycle_64,1967
sce,cell_area_um2,15145.1
sce,core_area_um2,49726
sce,die_area_um2,52488
sce,excepted_endpoints,212
sce,exceptions,26
sce,hold_slack_ns,0.005378
sce,max_delays_ns,11
sce,period_ns,1
sce,power_mw,106.823
sce,setup_slack_ns,-0.125348
sce,synth_cells,96334
sce,timed_endpoints,159194
sce,wire_length_um,769261
