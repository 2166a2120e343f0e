name,figure,value
dml_doa,bench_candidate_cycles,16
dml_doa,bench_detection_cycles,12516
dml_doa,cell_area_um2,14991.9
dml_doa,core_area_um2,62780.3
dml_doa,die_area_um2,63867.4
dml_doa,excepted_endpoints,240
dml_doa,exceptions,14
dml_doa,hold_slack_ns,0.006284
dml_doa,max_delays_ns,0.694
dml_doa,period_ns,0.694
dml_doa,power_mw,165.106
dml_doa,setup_slack_ns,0.011628
dml_doa,synth_cells,78414
dml_doa,timed_endpoints,76972
dml_doa,wire_length_um,901735
dml_doa_131,bench_candidate_cycles,16
dml_doa_131,bench_detection_cycles,12516
dml_doa_131,cell_area_um2,15331.8
dml_doa_131,core_area_um2,62780.3
dml_doa_131,die_area_um2,63867.4
dml_doa_131,excepted_endpoints,244
dml_doa_131,exceptions,14
dml_doa_131,hold_slack_ns,0.000445
dml_doa_131,max_delays_ns,0.694
dml_doa_131,period_ns,0.694
dml_doa_131,power_mw,166.404
dml_doa_131,setup_slack_ns,0.015267
dml_doa_131,synth_cells,78799
dml_doa_131,timed_endpoints,76980
dml_doa_131,wire_length_um,998592
dml_doa_1g6,bench_candidate_cycles,16
dml_doa_1g6,bench_detection_cycles,12516
dml_doa_1g6,cell_area_um2,15524.5
dml_doa_1g6,core_area_um2,62780.3
dml_doa_1g6,die_area_um2,63867.4
dml_doa_1g6,excepted_endpoints,244
dml_doa_1g6,exceptions,14
dml_doa_1g6,hold_slack_ns,0.00317
dml_doa_1g6,max_delays_ns,0.625
dml_doa_1g6,period_ns,0.625
dml_doa_1g6,power_mw,185.846
dml_doa_1g6,setup_slack_ns,0.005674
dml_doa_1g6,synth_cells,82301
dml_doa_1g6,timed_endpoints,76980
dml_doa_1g6,wire_length_um,927888
dml_doa_4l,bench_candidate_cycles,32
dml_doa_4l,bench_detection_cycles,24856
dml_doa_4l,cell_area_um2,11945
dml_doa_4l,core_area_um2,56453.8
dml_doa_4l,die_area_um2,57484.9
dml_doa_4l,excepted_endpoints,244
dml_doa_4l,exceptions,14
dml_doa_4l,hold_slack_ns,0.004306
dml_doa_4l,max_delays_ns,0.694
dml_doa_4l,period_ns,0.694
dml_doa_4l,power_mw,86.5536
dml_doa_4l,setup_slack_ns,0.015131
dml_doa_4l,synth_cells,58929
dml_doa_4l,timed_endpoints,66576
dml_doa_4l,wire_length_um,814030
dml_doa_eco1,bench_candidate_cycles,16
dml_doa_eco1,bench_detection_cycles,12516
dml_doa_eco1,cell_area_um2,14996.1
dml_doa_eco1,core_area_um2,62780.3
dml_doa_eco1,die_area_um2,63867.4
dml_doa_eco1,excepted_endpoints,240
dml_doa_eco1,exceptions,14
dml_doa_eco1,hold_slack_ns,0.006222
dml_doa_eco1,max_delays_ns,0.694
dml_doa_eco1,period_ns,0.694
dml_doa_eco1,power_mw,165.108
dml_doa_eco1,setup_slack_ns,0.011628
dml_doa_eco1,synth_cells,78337
dml_doa_eco1,timed_endpoints,76972
dml_doa_eco1,wire_length_um,902859
dml_doa_eco2,bench_candidate_cycles,16
dml_doa_eco2,bench_detection_cycles,12516
dml_doa_eco2,cell_area_um2,15122.8
dml_doa_eco2,core_area_um2,62780.3
dml_doa_eco2,die_area_um2,63867.4
dml_doa_eco2,excepted_endpoints,240
dml_doa_eco2,exceptions,14
dml_doa_eco2,hold_slack_ns,0.006244
dml_doa_eco2,max_delays_ns,0.694
dml_doa_eco2,period_ns,0.694
dml_doa_eco2,power_mw,165.114
dml_doa_eco2,setup_slack_ns,0.011629
dml_doa_eco2,synth_cells,79044
dml_doa_eco2,timed_endpoints,76974
dml_doa_eco2,wire_length_um,904025
dml_doa_lp,bench_candidate_cycles,16
dml_doa_lp,bench_detection_cycles,12516
dml_doa_lp,cell_area_um2,15393.6
dml_doa_lp,core_area_um2,62780.3
dml_doa_lp,die_area_um2,63867.4
dml_doa_lp,excepted_endpoints,244
dml_doa_lp,exceptions,14
dml_doa_lp,hold_slack_ns,0.003573
dml_doa_lp,max_delays_ns,0.694
dml_doa_lp,period_ns,0.694
dml_doa_lp,power_mw,114.309
dml_doa_lp,setup_slack_ns,0.017377
dml_doa_lp,synth_cells,78591
dml_doa_lp,timed_endpoints,77008
dml_doa_lp,wire_length_um,1.03742e+06
dml_doa_spare,bench_candidate_cycles,16
dml_doa_spare,bench_detection_cycles,12516
dml_doa_spare,cell_area_um2,15122.8
dml_doa_spare,core_area_um2,62780.3
dml_doa_spare,die_area_um2,63867.4
dml_doa_spare,excepted_endpoints,240
dml_doa_spare,exceptions,14
dml_doa_spare,hold_slack_ns,0.006225
dml_doa_spare,max_delays_ns,0.694
dml_doa_spare,period_ns,0.694
dml_doa_spare,power_mw,165.11
dml_doa_spare,setup_slack_ns,0.011628
dml_doa_spare,synth_cells,78337
dml_doa_spare,timed_endpoints,76972
dml_doa_spare,wire_length_um,903419
