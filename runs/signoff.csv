name,figure,value
cck_demod,bench_build_cycles,1012
cck_demod,bench_busy_end_ns,214266
cck_demod,bench_busy_start_ns,9622.4
cck_demod,bench_cycles,33368
cck_demod,bench_decision_latency,75
cck_demod,bench_idle_end_ns,231953
cck_demod,bench_idle_start_ns,215063
cck_demod,bench_symbol_cycles,104
cck_demod,cell_area_um2,517394
cck_demod,core_area_um2,1.65854e+06
cck_demod,die_area_um2,1.71603e+06
cck_demod,excepted_endpoints,668
cck_demod,exceptions,8
cck_demod,hold_slack_ns,0.134441
cck_demod,max_delays_ns,71.993
cck_demod,period_ns,6.993
cck_demod,power_mw,25.4721
cck_demod,setup_slack_ns,0.417022
cck_demod,synth_cells,33682
cck_demod,timed_endpoints,14080
cck_demod,wire_length_um,1.52664e+06
cck_demod_eco,bench_build_cycles,1012
cck_demod_eco,bench_busy_end_ns,214266
cck_demod_eco,bench_busy_start_ns,9622.4
cck_demod_eco,bench_cycles,33368
cck_demod_eco,bench_decision_latency,75
cck_demod_eco,bench_idle_end_ns,231953
cck_demod_eco,bench_idle_start_ns,215063
cck_demod_eco,bench_symbol_cycles,104
cck_demod_eco,cell_area_um2,494547
cck_demod_eco,core_area_um2,1.65854e+06
cck_demod_eco,die_area_um2,1.71603e+06
cck_demod_eco,excepted_endpoints,612
cck_demod_eco,exceptions,8
cck_demod_eco,hold_slack_ns,0.093271
cck_demod_eco,max_delays_ns,71.993
cck_demod_eco,period_ns,6.993
cck_demod_eco,power_mw,24.9326
cck_demod_eco,setup_slack_ns,0.216759
cck_demod_eco,synth_cells,33850
cck_demod_eco,timed_endpoints,14076
cck_demod_eco,wire_length_um,1.46969e+06
