# viterbo_rx clock tree, routing and finishing settings

# Clock tree
# core_clk gets the trunk of clock_trunk.tcl and the tree builder grows only
# the register trees below its taps. Liberty's fanout limit of 8 binds the
# tree too. A buf_16 every 700 um kept the trunk's slew near 50 ps.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 700
export CLOCK_TAP_BUFFER = sg13g2_buf_8
# A view written from the placed partition gives its clock pin the 6.9 pF of
# the unbuffered clock net, which a buf_16 takes 2.6 ns to drive.
export CLOCK_PAIR_TAP_BUFFER = sg13g2_buf_16
# Tap arrivals and repair once the tree is built (post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export RX_PAIR_SLOW_VIEW = $(call RX_PAIR_LIB,slow)
# Delay cells in front of the taps, about 0.55, 0.2 and 0.1 ns each at the
# slow corner
export CLOCK_PAD_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export CLOCK_MEMORY_ADVANCE = 0.7
# The target is in terms of the placement estimate, which puts the trunk
# about 1.2 ns later than the routed extraction does. Registers reach up to
# about 0.25 ns past their tap's mean, so 4.6 ns keeps them under the 5.1 ns
# insertion limit even on the estimate.
export CLOCK_TARGET_LIMIT = 4.6
# With 0.08 ns, a scan shift path missed hold by 0.04 ns at the fast corner
# on the extracted layout.
export HOLD_SLACK_MARGIN = 0.15

# Routing
# A diode at every top gate that a partition output drives
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/partition_diodes.tcl
# Fill cells only: the kit's decap cells break Metal1 spacing. The wider
# fill cells come first, so that the strip's rows take fewer cells: with
# fill_1 and fill_2 alone they took 72,586 (run T12), and sign-off's drc,
# whose extra rules run flat on the whole die, had not ended after 50
# minutes.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
