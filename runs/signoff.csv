name,figure,value
rx_pair,cell_area_um2,726987
rx_pair,core_area_um2,2.18432e+06
rx_pair,die_area_um2,2.22055e+06
rx_pair,hold_slack_ns,-0.00201
rx_pair,period_ns,7.5
rx_pair,power_mw,115.594
rx_pair,setup_slack_ns,-0.619472
rx_pair,synth_cells,44109
rx_pair,wire_length_um,2.09296e+06
viterbo_rx,cell_area_um2,176405
viterbo_rx,core_area_um2,1.07446e+07
viterbo_rx,die_area_um2,1.11359e+07
viterbo_rx,hold_slack_ns,0.087151
viterbo_rx,period_ns,7.5
viterbo_rx,power_mw,485.585
viterbo_rx,setup_slack_ns,0.219593
viterbo_rx,synth_cells,7113
viterbo_rx,wire_length_um,1.26625e+06
