# rx_pair: the pair partition, placed four times in viterbo_rx
kind = "block"
kit = "ihp-sg13g2"

# planned 17,000 cells; ceiling at twice the estimate
cells = 34000

# symbol clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# 2.0% of the 3% static drop is the partition's share
[limits]
ir_drop_pct = 2.0

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline at 52% utilization of the partition's core
[[goal]]
figure = "die_area_um2"
max = 2178400
