name,figure,value
rx_pair,bench_pair_symbols_per_kcycle,1000
rx_pair,bench_sample_to_phase_cycles,17
rx_pair,bench_tx_arrival_spread_cycles,0
rx_pair,bench_workload_end_ns,106320
rx_pair,bench_workload_start_ns,38813
rx_pair,cell_area_um2,713431
rx_pair,core_area_um2,2.14241e+06
rx_pair,die_area_um2,2.17835e+06
rx_pair,excepted_endpoints,7594
rx_pair,exceptions,5
rx_pair,hold_slack_ns,0.039353
rx_pair,max_delays_ns,13
rx_pair,period_ns,7.5
rx_pair,power_mw,114.476
rx_pair,setup_slack_ns,0.12657
rx_pair,synth_cells,44109
rx_pair,timed_endpoints,27596
rx_pair,wire_length_um,2.09817e+06
rx_pair_eco,bench_pair_symbols_per_kcycle,1000
rx_pair_eco,bench_sample_to_phase_cycles,17
rx_pair_eco,bench_tx_arrival_spread_cycles,0
rx_pair_eco,bench_workload_end_ns,106320
rx_pair_eco,bench_workload_start_ns,38813
rx_pair_eco,cell_area_um2,740894
rx_pair_eco,core_area_um2,2.14241e+06
rx_pair_eco,die_area_um2,2.17835e+06
rx_pair_eco,excepted_endpoints,7952
rx_pair_eco,exceptions,5
rx_pair_eco,hold_slack_ns,0.000204
rx_pair_eco,max_delays_ns,13
rx_pair_eco,period_ns,7.5
rx_pair_eco,power_mw,117.027
rx_pair_eco,setup_slack_ns,0.139147
rx_pair_eco,synth_cells,45164
rx_pair_eco,timed_endpoints,28849
rx_pair_eco,wire_length_um,2.24001e+06
rx_pair_low_power,bench_pair_symbols_per_kcycle,1000
rx_pair_low_power,bench_sample_to_phase_cycles,17
rx_pair_low_power,bench_tx_arrival_spread_cycles,0
rx_pair_low_power,bench_workload_end_ns,106320
rx_pair_low_power,bench_workload_start_ns,38813
rx_pair_low_power,cell_area_um2,748228
rx_pair_low_power,core_area_um2,2.14241e+06
rx_pair_low_power,die_area_um2,2.17835e+06
rx_pair_low_power,excepted_endpoints,7944
rx_pair_low_power,exceptions,5
rx_pair_low_power,hold_slack_ns,0.029741
rx_pair_low_power,max_delays_ns,13
rx_pair_low_power,period_ns,7.5
rx_pair_low_power,power_mw,99.4042
rx_pair_low_power,setup_slack_ns,0.048523
rx_pair_low_power,synth_cells,46141
rx_pair_low_power,timed_endpoints,28851
rx_pair_low_power,wire_length_um,2.19394e+06
rx_pair_release_1_3,bench_pair_symbols_per_kcycle,1000
rx_pair_release_1_3,bench_sample_to_phase_cycles,17
rx_pair_release_1_3,bench_tx_arrival_spread_cycles,0
rx_pair_release_1_3,bench_workload_end_ns,106320
rx_pair_release_1_3,bench_workload_start_ns,38813
rx_pair_release_1_3,cell_area_um2,754527
rx_pair_release_1_3,core_area_um2,2.14241e+06
rx_pair_release_1_3,die_area_um2,2.17835e+06
rx_pair_release_1_3,excepted_endpoints,8014
rx_pair_release_1_3,exceptions,5
rx_pair_release_1_3,hold_slack_ns,0.031893
rx_pair_release_1_3,max_delays_ns,13
rx_pair_release_1_3,period_ns,7.5
rx_pair_release_1_3,power_mw,99.9463
rx_pair_release_1_3,setup_slack_ns,0.017967
rx_pair_release_1_3,synth_cells,46326
rx_pair_release_1_3,timed_endpoints,29102
rx_pair_release_1_3,wire_length_um,2.22862e+06
viterbo_rx,bench_pair_symbols_per_kcycle,1000
viterbo_rx,bench_sample_to_phase_cycles,17
viterbo_rx,bench_tx_arrival_spread_cycles,0
viterbo_rx,bench_workload_end_ns,106320
viterbo_rx,bench_workload_start_ns,38813
viterbo_rx,cell_area_um2,185775
viterbo_rx,core_area_um2,1.05515e+07
viterbo_rx,die_area_um2,1.09406e+07
viterbo_rx,excepted_endpoints,2666
viterbo_rx,exceptions,18
viterbo_rx,hold_slack_ns,0.147854
viterbo_rx,max_delays_ns,67.5
viterbo_rx,period_ns,7.5
viterbo_rx,power_mw,482.452
viterbo_rx,setup_slack_ns,0.243089
viterbo_rx,synth_cells,7113
viterbo_rx,timed_endpoints,9749
viterbo_rx,wire_length_um,1.47547e+06
viterbo_rx_eco,bench_pair_symbols_per_kcycle,1000
viterbo_rx_eco,bench_sample_to_phase_cycles,17
viterbo_rx_eco,bench_tx_arrival_spread_cycles,0
viterbo_rx_eco,bench_workload_end_ns,106320
viterbo_rx_eco,bench_workload_start_ns,38813
viterbo_rx_eco,cell_area_um2,185775
viterbo_rx_eco,core_area_um2,1.05515e+07
viterbo_rx_eco,die_area_um2,1.09406e+07
viterbo_rx_eco,excepted_endpoints,2666
viterbo_rx_eco,exceptions,18
viterbo_rx_eco,hold_slack_ns,0.147854
viterbo_rx_eco,max_delays_ns,67.5
viterbo_rx_eco,period_ns,7.5
viterbo_rx_eco,power_mw,492.631
viterbo_rx_eco,setup_slack_ns,0.243089
viterbo_rx_eco,synth_cells,7113
viterbo_rx_eco,timed_endpoints,9749
viterbo_rx_eco,wire_length_um,1.47547e+06
viterbo_rx_low_power,bench_pair_symbols_per_kcycle,1000
viterbo_rx_low_power,bench_sample_to_phase_cycles,17
viterbo_rx_low_power,bench_tx_arrival_spread_cycles,0
viterbo_rx_low_power,bench_workload_end_ns,106320
viterbo_rx_low_power,bench_workload_start_ns,38813
viterbo_rx_low_power,cell_area_um2,185775
viterbo_rx_low_power,core_area_um2,1.05515e+07
viterbo_rx_low_power,die_area_um2,1.09406e+07
viterbo_rx_low_power,excepted_endpoints,2666
viterbo_rx_low_power,exceptions,18
viterbo_rx_low_power,hold_slack_ns,0.147854
viterbo_rx_low_power,max_delays_ns,67.5
viterbo_rx_low_power,period_ns,7.5
viterbo_rx_low_power,power_mw,422.152
viterbo_rx_low_power,setup_slack_ns,0.243089
viterbo_rx_low_power,synth_cells,7113
viterbo_rx_low_power,timed_endpoints,9749
viterbo_rx_low_power,wire_length_um,1.47547e+06
viterbo_rx_release_1_3,bench_pair_symbols_per_kcycle,1000
viterbo_rx_release_1_3,bench_sample_to_phase_cycles,17
viterbo_rx_release_1_3,bench_tx_arrival_spread_cycles,0
viterbo_rx_release_1_3,bench_workload_end_ns,106320
viterbo_rx_release_1_3,bench_workload_start_ns,38813
viterbo_rx_release_1_3,cell_area_um2,186348
viterbo_rx_release_1_3,core_area_um2,1.05515e+07
viterbo_rx_release_1_3,die_area_um2,1.09406e+07
viterbo_rx_release_1_3,excepted_endpoints,2682
viterbo_rx_release_1_3,exceptions,24
viterbo_rx_release_1_3,hold_slack_ns,0.149574
viterbo_rx_release_1_3,max_delays_ns,67.5
viterbo_rx_release_1_3,period_ns,7.5
viterbo_rx_release_1_3,power_mw,424.472
viterbo_rx_release_1_3,setup_slack_ns,0.030479
viterbo_rx_release_1_3,synth_cells,7179
viterbo_rx_release_1_3,timed_endpoints,9794
viterbo_rx_release_1_3,wire_length_um,1.50673e+06
