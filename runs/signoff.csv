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
