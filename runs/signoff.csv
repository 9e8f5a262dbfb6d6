name,figure,value
sarez_lto,aspect_ratio,2.02478
sarez_lto,bench_candidate_cycles,897
sarez_lto,bench_list_cycles,43199
sarez_lto,cell_area_um2,18049.7
sarez_lto,core_area_um2,121707
sarez_lto,die_area_um2,124934
sarez_lto,excepted_endpoints,2664
sarez_lto,exceptions,16
sarez_lto,hold_slack_ns,0.003511
sarez_lto,max_delays_ns,15.4621
sarez_lto,period_ns,0.7092
sarez_lto,power_mw,134.608
sarez_lto,setup_slack_ns,0.016498
sarez_lto,synth_cells,97618
sarez_lto,timed_endpoints,93356
sarez_lto,wire_length_um,1.36927e+06
sarez_lto_1_4,aspect_ratio,2.02478
sarez_lto_1_4,bench_candidate_cycles,897
sarez_lto_1_4,bench_list_cycles,43199
sarez_lto_1_4,cell_area_um2,18128.5
sarez_lto_1_4,core_area_um2,121707
sarez_lto_1_4,die_area_um2,124934
sarez_lto_1_4,excepted_endpoints,2664
sarez_lto_1_4,exceptions,16
sarez_lto_1_4,hold_slack_ns,0.000479
sarez_lto_1_4,max_delays_ns,15.4621
sarez_lto_1_4,period_ns,0.7092
sarez_lto_1_4,power_mw,128.153
sarez_lto_1_4,setup_slack_ns,0.00993
sarez_lto_1_4,synth_cells,96985
sarez_lto_1_4,timed_endpoints,93356
sarez_lto_1_4,wire_length_um,1.23391e+06
sarez_lto_eco,aspect_ratio,2.02478
sarez_lto_eco,bench_candidate_cycles,897
sarez_lto_eco,bench_list_cycles,43199
sarez_lto_eco,cell_area_um2,18438.4
sarez_lto_eco,core_area_um2,121707
sarez_lto_eco,die_area_um2,124934
sarez_lto_eco,excepted_endpoints,2664
sarez_lto_eco,exceptions,16
sarez_lto_eco,hold_slack_ns,0.003196
sarez_lto_eco,max_delays_ns,15.4621
sarez_lto_eco,period_ns,0.7092
sarez_lto_eco,power_mw,133.234
sarez_lto_eco,setup_slack_ns,0.00997
sarez_lto_eco,synth_cells,96568
sarez_lto_eco,timed_endpoints,93356
sarez_lto_eco,wire_length_um,1.37111e+06
sarez_lto_leakage,aspect_ratio,2.02478
sarez_lto_leakage,bench_candidate_cycles,897
sarez_lto_leakage,bench_list_cycles,43199
sarez_lto_leakage,cell_area_um2,18049.7
sarez_lto_leakage,core_area_um2,121707
sarez_lto_leakage,die_area_um2,124934
sarez_lto_leakage,excepted_endpoints,2664
sarez_lto_leakage,exceptions,16
sarez_lto_leakage,hold_slack_ns,0.003233
sarez_lto_leakage,max_delays_ns,15.4621
sarez_lto_leakage,period_ns,0.7092
sarez_lto_leakage,power_mw,133.228
sarez_lto_leakage,setup_slack_ns,0.010039
sarez_lto_leakage,synth_cells,97618
sarez_lto_leakage,timed_endpoints,93356
sarez_lto_leakage,wire_length_um,1.36927e+06
sarez_lto_spares,aspect_ratio,2.02478
sarez_lto_spares,bench_candidate_cycles,897
sarez_lto_spares,bench_list_cycles,43199
sarez_lto_spares,cell_area_um2,18438.4
sarez_lto_spares,core_area_um2,121707
sarez_lto_spares,die_area_um2,124934
sarez_lto_spares,excepted_endpoints,2664
sarez_lto_spares,exceptions,16
sarez_lto_spares,hold_slack_ns,0.003216
sarez_lto_spares,max_delays_ns,15.4621
sarez_lto_spares,period_ns,0.7092
sarez_lto_spares,power_mw,133.234
sarez_lto_spares,setup_slack_ns,0.009829
sarez_lto_spares,synth_cells,97618
sarez_lto_spares,timed_endpoints,93356
sarez_lto_spares,wire_length_um,1.37106e+06
