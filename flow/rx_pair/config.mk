# rx_pair partition, ORFS settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rx_pair
export DESIGN_NICKNAME = rx_pair

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
PAIR_FLOW_DIR = $(PROJECT_DIR)/flow/rx_pair
SHARED_FLOW_DIR = $(PROJECT_DIR)/flow/scripts

# Memories, corners and synthesis, apart so that the later stages can change
# without a new synthesis
include $(PAIR_FLOW_DIR)/synth.mk

# Floorplan
# Partition outline for 52% utilization of the final layout. The routed
# partition of run P8 held 726,987 um2 of cells and 385,067 um2 of memory,
# so 52% needs a core of about 2,138,600 um2. The width stays that of the
# first outline (four partitions of width w with three 30 um channels and
# the margins make the top's die 4w + 160 wide), and the core drops to 409
# rows: 1,385.76 x 1,546.02 um, or 2,142,400 um2. The top's die is then
# 5,742.72 x 1,908.90 um, 3.01 to 1.
export DIE_AREA = 0 0 1395.36 1561.14
export CORE_AREA = 4.80 7.56 1390.56 1553.58
# ABC's buffers go before placement; repair puts back what is needed.
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(SHARED_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(SHARED_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PAIR_FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(PAIR_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PAIR_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 4
export MEMORY_CHANNEL = 70
export TAPCELL_TCL = $(PAIR_FLOW_DIR)/keepout.tcl
export PDN_TCL = $(PAIR_FLOW_DIR)/pdn.tcl
# Accepted utilization of the placed partition, in percent. The tree and hold
# repair add a few points on the way to the final 52%.
export UTILIZATION_RANGE = 45 53

# Scan
# The reset port feeds only its synchronizer, whose stages stay out of the
# chains.
export SCAN_CHAINS = 4
export RESET_PORTS = rst_n

# Placement
export PLACE_DENSITY = 0.60
# Scan stitching after global placement has been run on this kit only with
# timing-driven placement off.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PAIR_FLOW_DIR)/scan_stitch.tcl
# Ports get their buffers once the scan ports are connected, so that these
# get buffers too.
export DONT_BUFFER_PORTS = 1
export PRE_RESIZE_TCL = $(PAIR_FLOW_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(PAIR_FLOW_DIR)/place_repair.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE = 8
# Buffers every 100 um gave a register tree 16 buffers deep (2.4 ns at the
# slow corner) and clock gates 1.15 ns ahead of their enables' launch.
export CTS_BUF_DISTANCE = 200
# The memories get a branch of their own from the clock port, built once
# the tree is (memory_clock.tcl): a buf_16 at least every 700 um, and a
# buf_8 below each memory's two clock pins. A buf_16 stage takes about
# 0.2 ns at the slow corner, so the fewer stages, the earlier the farthest
# memory; at 400 um it came 0.36 ns before the flops.
export MEMORY_CLOCK_PORT = clk
export MEMORY_BRANCH_BUFFER = sg13g2_buf_16
export MEMORY_TAP_BUFFER = sg13g2_buf_8
export MEMORY_BRANCH_SPACING = 700
export MEMORY_CLOCK_LEAD = 0.7
# Delay cells in front of the memory clock pins, about 0.55, 0.2 and 0.1 ns
# each at the slow corner
export MEMORY_CLOCK_PAD_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
# The partition's ECO of run P13 buffered nine nets of far clock sinks on
# the routed database, at 0.16 ns at the slow corner on sign-off's
# extraction (about 0.13 ns at the typical corner, against its 0.15 ns
# limit). The placement estimate reads such wires faster, so the tree stage
# takes them from 0.13 ns at the slow corner.
export CLOCK_FAR_SLEW = 0.13
export CLOCK_FAR_BUFFER = sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PAIR_FLOW_DIR)/post_cts.tcl
export PAIR_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.08

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Every partition input gets an antenna diode, which the top's router can't
# see through the abstract.
export PRE_GLOBAL_ROUTE_TCL = $(PAIR_FLOW_DIR)/input_diodes.tcl
# Fill cells only: the kit's decap cells break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
