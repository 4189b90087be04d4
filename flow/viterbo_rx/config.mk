# viterbo_rx top level, ORFS settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = viterbo_rx
export DESIGN_NICKNAME = viterbo_rx

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts

# Views, corners and synthesis, apart so that the later stages can change
# without a new synthesis
include $(TOP_FLOW_DIR)/synth.mk
# The partition's GDS joins only for the merged GDS (RX_PAIR_GDS).
ADDITIONAL_GDS += $(RX_PAIR_GDS)

# Floorplan
# The core holds the four partitions in a row with their channels, and below
# them the gap and the strip. It is rounded up to whole sites and rows, with
# a micron to spare on each side for the partitions' snap to the track grid,
# and the die adds a margin of whole sites and rows.
# The gap under the partitions is ten whole rows, so that it stays within
# the 40 um channel limit once the rows are cut to it.
export PAIR_CHANNEL = 30
export STRIP_GAP = 37.8
STRIP_HEIGHT = 260
PAIR_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(RX_PAIR_LEF))
PAIR_HEIGHT := $(shell awk '$$1 == "SIZE" {print $$4; exit}' $(RX_PAIR_LEF))
CORE_WIDTH := $(shell awk 'BEGIN {n = int((4 * $(PAIR_WIDTH) + 3 * $(PAIR_CHANNEL) + 2) / 0.48 + 0.999); print n * 0.48}')
CORE_HEIGHT := $(shell awk 'BEGIN {n = int(($(PAIR_HEIGHT) + $(STRIP_GAP) + $(STRIP_HEIGHT)) / 3.78 + 0.999); print n * 3.78}')
CORE_X = 34.56
CORE_Y = 22.68
export DIE_AREA = 0 0 $(shell awk 'BEGIN {print $(CORE_WIDTH) + 2 * $(CORE_X), $(CORE_HEIGHT) + 2 * $(CORE_Y)}')
export CORE_AREA = $(CORE_X) $(CORE_Y) $(shell awk 'BEGIN {print $(CORE_X) + $(CORE_WIDTH), $(CORE_Y) + $(CORE_HEIGHT)}')
export MAKE_TRACKS = $(FLOW_SCRIPTS_DIR)/tracks.tcl
# Wire and via parasitics set against sign-off's extraction (see the file)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/regions.tcl
# The strip's rows cover the station boxes, the west end and a band of
# STRIP_LOGIC_ROWS rows below the station rows for the rest of its logic.
# Run T11 placed about 75,000 um2 of cells outside the stations and the west
# end, which ten rows of 5,157 um (195,000 um2) hold at 38%.
export STRIP_LOGIC_ROWS = 10
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Scan
# The top's own registers form four chains at scan_in and scan_out bits 16
# to 19, each entry a clock port and its bit. Flops are swapped before the
# power grid exists and stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export TOP_SCAN_CHAINS = core_clk:16 core_clk:17 core_clk:18 apb_pclk:19
# SDC_FILE is unset in the later stages, so the hooks read it by this name.
export TOP_SDC_FILE = $(SDC_FILE)

# Placement
# The strip's congestion comes from the long buses, which spreading cells
# can't relieve. Routability-driven placement inflated the cells by 127% on
# that estimate and then diverged (GPL-0307), so it is off.
export PLACE_DENSITY = 0.55
# Setup repair at placement, after the tree and after global routing aims
# 0.2 ns above the period: with the platform's wire values the routed top
# read 1.1 ns worse on sign-off's extraction than the global route's
# estimate (run T13), and the rest of the gap once the wire values follow
# sign-off's (layer_rc.tcl) is the detailed routes' detours.
export SETUP_SLACK_MARGIN = 0.2
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement stops in its virtual repair on the core reset net,
# which reaches every register of the strip (RSZ-2008, wire step options
# empty). The resizer after placement buffers the long nets instead.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
# Repair of slew and capacitance keeps 30% in hand, here and at global
# routing. Without it, the extracted final layout had station outputs at
# 0.41 pF against a limit of 0.30 pF.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Routing
# Signals may use TopMetal1, and TopMetal2 carries only the supplies.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Clock tree, routing and finishing, apart so that they can change without a
# new placement
include $(TOP_FLOW_DIR)/route.mk
