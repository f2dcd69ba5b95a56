name,figure,value
zamora_slm,bench_cycles,51694
zamora_slm,bench_report_latency_cycles,21241
zamora_slm,cell_area_um2,14135.9
zamora_slm,core_area_um2,74956.5
zamora_slm,die_area_um2,76168.3
zamora_slm,excepted_endpoints,8
zamora_slm,exceptions,7
zamora_slm,hold_slack_ns,0.006953
zamora_slm,max_delays_ns,0.709
zamora_slm,period_ns,0.709
zamora_slm,power_mw,273.562
zamora_slm,setup_slack_ns,0.014499
zamora_slm,synth_cells,79075
zamora_slm,timed_endpoints,81926
zamora_slm,wire_length_um,731750
zamora_slm_compact,bench_cycles,189918
zamora_slm_compact,bench_report_latency_cycles,21724
zamora_slm_compact,cell_area_um2,14245.5
zamora_slm_compact,core_area_um2,65509
zamora_slm_compact,die_area_um2,66642.1
zamora_slm_compact,excepted_endpoints,8
zamora_slm_compact,exceptions,7
zamora_slm_compact,hold_slack_ns,0.007677
zamora_slm_compact,max_delays_ns,0.709
zamora_slm_compact,period_ns,0.709
zamora_slm_compact,power_mw,273.06
zamora_slm_compact,setup_slack_ns,0.012343
zamora_slm_compact,synth_cells,79192
zamora_slm_compact,timed_endpoints,82030
zamora_slm_compact,wire_length_um,842823
zamora_slm_eco,bench_cycles,51694
zamora_slm_eco,bench_report_latency_cycles,21241
zamora_slm_eco,cell_area_um2,14137.1
zamora_slm_eco,core_area_um2,74956.5
zamora_slm_eco,die_area_um2,76168.3
zamora_slm_eco,excepted_endpoints,8
zamora_slm_eco,exceptions,7
zamora_slm_eco,hold_slack_ns,0.006853
zamora_slm_eco,max_delays_ns,0.709
zamora_slm_eco,period_ns,0.709
zamora_slm_eco,power_mw,273.562
zamora_slm_eco,setup_slack_ns,0.014499
zamora_slm_eco,synth_cells,79259
zamora_slm_eco,timed_endpoints,81930
zamora_slm_eco,wire_length_um,731846
zamora_slm_fast,bench_cycles,189918
zamora_slm_fast,bench_report_latency_cycles,21724
zamora_slm_fast,cell_area_um2,14143.5
zamora_slm_fast,core_area_um2,74956.5
zamora_slm_fast,die_area_um2,76168.3
zamora_slm_fast,excepted_endpoints,8
zamora_slm_fast,exceptions,7
zamora_slm_fast,hold_slack_ns,0.009315
zamora_slm_fast,max_delays_ns,0.666
zamora_slm_fast,period_ns,0.666
zamora_slm_fast,power_mw,291.918
zamora_slm_fast,setup_slack_ns,0.020078
zamora_slm_fast,synth_cells,77943
zamora_slm_fast,timed_endpoints,82030
zamora_slm_fast,wire_length_um,726341
zamora_slm_std,bench_cycles,189918
zamora_slm_std,bench_report_latency_cycles,21724
zamora_slm_std,cell_area_um2,14110.6
zamora_slm_std,core_area_um2,74956.5
zamora_slm_std,die_area_um2,76168.3
zamora_slm_std,excepted_endpoints,8
zamora_slm_std,exceptions,7
zamora_slm_std,hold_slack_ns,0.009098
zamora_slm_std,max_delays_ns,0.709
zamora_slm_std,period_ns,0.709
zamora_slm_std,power_mw,271.808
zamora_slm_std,setup_slack_ns,0.021893
zamora_slm_std,synth_cells,79192
zamora_slm_std,timed_endpoints,82030
zamora_slm_std,wire_length_um,728205
