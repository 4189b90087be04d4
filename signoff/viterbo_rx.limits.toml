# viterbo_rx: top level with four rx_pair partitions
kind = "block"
kit = "ihp-sg13g2"

# planned 11,000 cells of its own; ceiling at twice the estimate
cells = 22000

# symbol clock from the AFE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# APB, asynchronous to core_clk
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west edge, AFE
[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# east edge, PCS
[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# south edge, APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# 1.0% of the 3% static drop is the top's share
[limits]
ir_drop_pct = 1.0

# signals up to TopMetal1, power on TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# one decision per pair per clock, slowest pair, sustained workload
[[goal]]
figure = "bench_pair_symbols_per_kcycle"
min = 1000

# farthest pair, west-edge sample to phase command
[[goal]]
figure = "bench_sample_to_phase_cycles"
max = 18

# every partition gets the transmit symbols in the same cycle
[[goal]]
figure = "bench_tx_arrival_spread_cycles"
max = 0

# die over the four partitions at 52% utilization, the channels and the strip
[[goal]]
figure = "die_area_um2"
max = 10962300
