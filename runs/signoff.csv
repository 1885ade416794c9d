name,figure,value
kerria_icu,bench_frames_per_cycle,1
kerria_icu,bench_latency_cycles,10
kerria_icu,bench_workload_end_ns,15130
kerria_icu,bench_workload_start_ns,12177
kerria_icu,cell_area_um2,9809.07
kerria_icu,core_area_um2,28045.7
kerria_icu,die_area_um2,29540.7
kerria_icu,excepted_endpoints,0
kerria_icu,exceptions,4
kerria_icu,hold_slack_ns,0.012503
kerria_icu,period_ns,0.98
kerria_icu,power_mw,121.705
kerria_icu,setup_slack_ns,0.012937
kerria_icu,synth_cells,54137
kerria_icu,timed_endpoints,42810
kerria_icu,touched_pct,1.42464
kerria_icu,wire_length_um,579103
kerria_icu_contested,bench_frames_per_cycle,1
kerria_icu_contested,bench_latency_cycles,10
kerria_icu_contested,bench_workload_end_ns,14544
kerria_icu_contested,bench_workload_start_ns,11704
kerria_icu_contested,cell_area_um2,9779.23
kerria_icu_contested,core_area_um2,28045.7
kerria_icu_contested,die_area_um2,29540.7
kerria_icu_contested,excepted_endpoints,0
kerria_icu_contested,exceptions,4
kerria_icu_contested,hold_slack_ns,0.009433
kerria_icu_contested,period_ns,0.941
kerria_icu_contested,power_mw,124.821
kerria_icu_contested,setup_slack_ns,0.0152
kerria_icu_contested,synth_cells,54362
kerria_icu_contested,timed_endpoints,42860
kerria_icu_contested,touched_pct,0.137426
kerria_icu_contested,wire_length_um,580197
kerria_icu_eco,bench_frames_per_cycle,1
kerria_icu_eco,bench_latency_cycles,10
kerria_icu_eco,bench_workload_end_ns,14544
kerria_icu_eco,bench_workload_start_ns,11704
kerria_icu_eco,cell_area_um2,9770.58
kerria_icu_eco,core_area_um2,28045.7
kerria_icu_eco,die_area_um2,29540.7
kerria_icu_eco,excepted_endpoints,0
kerria_icu_eco,exceptions,4
kerria_icu_eco,hold_slack_ns,0.010657
kerria_icu_eco,period_ns,0.941
kerria_icu_eco,power_mw,124.775
kerria_icu_eco,setup_slack_ns,0.015195
kerria_icu_eco,synth_cells,54137
kerria_icu_eco,timed_endpoints,42810
kerria_icu_eco,touched_pct,0.667277
kerria_icu_eco,wire_length_um,578545
kerria_icu_fast,bench_frames_per_cycle,1
kerria_icu_fast,bench_latency_cycles,10
kerria_icu_fast,bench_workload_end_ns,13741
kerria_icu_fast,bench_workload_start_ns,11058
kerria_icu_fast,cell_area_um2,9804.09
kerria_icu_fast,core_area_um2,28045.7
kerria_icu_fast,die_area_um2,29540.7
kerria_icu_fast,excepted_endpoints,0
kerria_icu_fast,exceptions,4
kerria_icu_fast,hold_slack_ns,0.010572
kerria_icu_fast,period_ns,0.889
kerria_icu_fast,power_mw,129.894
kerria_icu_fast,setup_slack_ns,0.010787
kerria_icu_fast,synth_cells,54362
kerria_icu_fast,timed_endpoints,42860
kerria_icu_fast,touched_pct,1.09832
kerria_icu_fast,wire_length_um,580688
