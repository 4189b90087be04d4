# Viterbo-RX build

# Each stage keeps a sha256 of its inputs beside its result and runs again
# only when that changes (flow/scripts/stage.sh), so that a fresh checkout
# with new file dates reuses the results in build/.

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point to OpenROAD-flow-scripts' flow folder)
endif

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
NUM_CORES ?= 4
# Detailed routing is most of a level's run time, and its result depends on
# the thread count, so it runs at a fixed count of its own.
ROUTE_CORES := 8
STAGE := flow/scripts/stage.sh
OPENROAD := openroad -exit -no_splash -threads $(NUM_CORES)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

.PHONY: all check signoff
all: rx_pair-abstract

# Landing checks of both levels
check:
	bash tests/check.sh

# Both levels from a clean checkout to GDS, sign-off of each and the
# project's own checks on the final layouts (hours, outside CI)
signoff:
	bash tests/signoff.sh

# rx_pair partition

PAIR_CONFIG := flow/rx_pair/config.mk
PAIR_WORK ?= build/rx_pair
PAIR_RTL ?= rtl
PAIR_SIGNOFF_CONFIG ?= signoff/rx_pair.toml
PAIR_RESULTS := $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/base
PAIR_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(PAIR_CONFIG) WORK_HOME=$(CURDIR)/$(PAIR_WORK)
# Release 1.0's stages hash its own hooks alone, so that the hooks of later
# releases beside them (low_power_*) leave its stamps as they are.
PAIR_HOOKS ?= $(filter-out flow/rx_pair/low_power_%,$(sort $(wildcard flow/rx_pair/*)))
PAIR_FLOW_FILES := $(PAIR_CONFIG) $(PAIR_HOOKS) constraints/rx_pair.sdc \
                   flow/scripts/tracks.tcl flow/scripts/fastroute.tcl \
                   flow/scripts/scan_enable_tree.tcl flow/scripts/clock_repair.tcl

# One of the pair flow's settings, as ORFS resolves it (for recipes)
pair_setting = $$($(PAIR_FLOW) print-$(1) | sed -n 's/^$(1): //p')

# Views for the top level
RX_PAIR_LEF := $(PAIR_RESULTS)/rx_pair.lef
RX_PAIR_LIBS := $(foreach corner,slow typ fast,$(PAIR_RESULTS)/rx_pair_$(corner).lib)
RX_PAIR_ABSTRACT_SOURCE ?= 3_place

.PHONY: rx_pair-synth rx_pair-gp rx_pair-place rx_pair-cts rx_pair-grt rx_pair-route rx_pair-final rx_pair-abstract
rx_pair-synth:
	$(STAGE) $(PAIR_WORK)/synth.sha256 $(PAIR_RESULTS)/1_synth.odb \
	    $(PAIR_RTL)/lib $(PAIR_RTL)/pair flow/rx_pair/synth.mk constraints/rx_pair.sdc -- \
	    $(PAIR_FLOW) clean_synth synth

# Floorplan, power grid and global placement with the scan chains
rx_pair-gp: rx_pair-synth
	$(STAGE) $(PAIR_WORK)/gp.sha256 $(PAIR_RESULTS)/3_3_place_gp.odb \
	    $(PAIR_WORK)/synth.sha256 $(PAIR_FLOW_FILES) -- \
	    $(PAIR_FLOW) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

rx_pair-place: rx_pair-gp
	$(STAGE) $(PAIR_WORK)/place.sha256 $(PAIR_RESULTS)/3_place.odb \
	    $(PAIR_WORK)/gp.sha256 -- \
	    $(PAIR_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, with the port budgets sourced again once it is built and the
# setup and hold repair after it (post_cts.tcl)
rx_pair-cts: rx_pair-place
	$(STAGE) $(PAIR_WORK)/cts.sha256 $(PAIR_RESULTS)/4_cts.odb \
	    $(PAIR_WORK)/place.sha256 -- \
	    $(PAIR_FLOW) do-cts

# Global routing with the input diodes and antenna repair
rx_pair-grt: rx_pair-cts
	$(STAGE) $(PAIR_WORK)/grt.sha256 $(PAIR_RESULTS)/5_1_grt.odb \
	    $(PAIR_WORK)/cts.sha256 -- \
	    $(PAIR_FLOW) do-5_1_grt

# Detailed routing and fill cells
rx_pair-route: rx_pair-grt
	$(STAGE) $(PAIR_WORK)/route.sha256 $(PAIR_RESULTS)/5_route.odb \
	    $(PAIR_WORK)/grt.sha256 -- \
	    $(PAIR_FLOW) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, extracted parasitics and GDS
PAIR_GDS_RULE ?= $(CURDIR)/$(PAIR_RESULTS)/6_final.gds
rx_pair-final: rx_pair-route
	$(STAGE) $(PAIR_WORK)/final.sha256 $(PAIR_RESULTS)/6_final.gds \
	    $(PAIR_WORK)/route.sha256 -- \
	    $(PAIR_FLOW) do-finish $(PAIR_GDS_RULE)

# Timing ECO on the routed database (flow/eco/rx_pair.tcl), in three rounds,
# each a variant of its own (eco, eco2, then eco3) from which the final
# report and GDS are written again. Each round works on sign-off's own
# extraction of the database before it, which reads 0.15 to 0.25 ns slower
# than the flow's, and repairs what the round before left after its
# routing: in run P15 the second round's reroute took its two endpoints
# from +0.057 ns back to -0.115 ns.
PAIR_ECO := $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco3
define eco_round
	$(STAGE) $(PAIR_WORK)/$(2)_parasitics.sha256 $(PAIR_WORK)/$(2)_parasitics/parasitics/slow_1p08V_125C.spef \
	    $(PAIR_WORK)/$(3).sha256 -- \
	    signoff run $(PAIR_SIGNOFF_CONFIG) --only parasitics -D variant=$(1) -j 1 \
	    --out $(PAIR_WORK)/$(2)_parasitics
	$(STAGE) $(PAIR_WORK)/$(2).sha256 $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/$(2)/6_final.gds \
	    $(PAIR_WORK)/$(2)_parasitics.sha256 flow/eco/rx_pair.tcl -- \
	    $(MAKE) --no-print-directory rx_pair-eco-run ECO_FROM=$(1) ECO_TO=$(2) $(4)
endef

.PHONY: rx_pair-eco rx_pair-eco1 rx_pair-eco2 rx_pair-eco-run
rx_pair-eco1: rx_pair-final
	$(call eco_round,base,eco,final)

rx_pair-eco2: rx_pair-eco1
	$(call eco_round,eco,eco2,eco)

rx_pair-eco: rx_pair-eco2
	$(call eco_round,eco2,eco3,eco2)

rx_pair-eco-run:
	mkdir -p $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/$(ECO_TO) $(PAIR_WORK)/logs/ihp-sg13g2/rx_pair/$(ECO_TO)
	LAYOUT_DB=$(PAIR_WORK)/results/ihp-sg13g2/rx_pair/$(ECO_FROM)/6_final.odb \
	    ECO_DB=$(PAIR_WORK)/results/ihp-sg13g2/rx_pair/$(ECO_TO)/6_1_fill.odb \
	    SDC_FILE=constraints/rx_pair.sdc \
	    SLOW_LIB_FILES="$(call pair_setting,SLOW_LIB_FILES)" \
	    FAST_LIB_FILES="$(call pair_setting,FAST_LIB_FILES)" \
	    SLOW_SPEF=$(PAIR_WORK)/$(ECO_TO)_parasitics/parasitics/slow_1p08V_125C.spef \
	    FAST_SPEF=$(PAIR_WORK)/$(ECO_TO)_parasitics/parasitics/fast_1p32V_m40C.spef \
	    PLATFORM_DIR="$(call pair_setting,PLATFORM_DIR)" RCX_RULES="$(call pair_setting,RCX_RULES)" \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FASTROUTE_TCL=flow/scripts/fastroute.tcl \
	    REPORT_DIR=$(PAIR_WORK)/reports/ihp-sg13g2/rx_pair/$(ECO_TO) \
	    openroad -exit -no_splash -threads $(ROUTE_CORES) flow/eco/rx_pair.tcl 2>&1 \
	    | tee $(PAIR_WORK)/logs/ihp-sg13g2/rx_pair/$(ECO_TO)/eco.log
	cp $(PAIR_RESULTS)/6_final.sdc $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/$(ECO_TO)/6_1_fill.sdc
	$(PAIR_FLOW) FLOW_VARIANT=$(ECO_TO) do-6_report do-gds

# Abstract and one timing view per corner (flow/scripts/views.tcl), each
# corner in a session of its own: with several corners loaded, every view
# gets the slow corner's clock-to-output. The views are written in
# functional mode. From the placed database (the default, for CI and the
# placed top) they have an ideal clock and an undriven clock port, since
# written as ORFS writes them they carried the unbuffered clock net's 6 to
# 12 ns as the clock pin's insertion and a reset-bypass setup on rst_n. From
# the final database (RX_PAIR_ABSTRACT_SOURCE=6_final, for the routed top)
# they carry the built tree and the extracted parasitics.
# The final views come from the partition's ECO (RX_PAIR_FINAL=eco) or from
# the routed database before it (RX_PAIR_FINAL=final).
RX_PAIR_FINAL ?= eco
ABSTRACT_STAGE := $(if $(filter 6_final,$(RX_PAIR_ABSTRACT_SOURCE)),$(RX_PAIR_FINAL),place)
ABSTRACT_RESULTS := $(if $(filter eco,$(ABSTRACT_STAGE)),$(PAIR_ECO),$(PAIR_RESULTS))
ABSTRACT_STAMP := $(if $(filter eco,$(ABSTRACT_STAGE)),eco3,$(ABSTRACT_STAGE)).sha256
rx_pair-abstract: rx_pair-$(ABSTRACT_STAGE)
	STAGE_SETTINGS=RX_PAIR_ABSTRACT_SOURCE RX_PAIR_ABSTRACT_SOURCE=$(RX_PAIR_ABSTRACT_SOURCE) \
	$(STAGE) $(PAIR_WORK)/abstract.sha256 $(RX_PAIR_LEF) \
	    $(PAIR_WORK)/$(ABSTRACT_STAMP) flow/scripts/views.tcl constraints/rx_pair.sdc -- \
	    $(MAKE) --no-print-directory rx_pair-views

PAIR_LOGS := $(PAIR_WORK)/logs/ihp-sg13g2/rx_pair/base
pair_view = LAYOUT_DB=$(ABSTRACT_RESULTS)/$(RX_PAIR_ABSTRACT_SOURCE).odb \
	    SDC_FILE=constraints/rx_pair.sdc \
	    LIB_FILES="$(call pair_setting,$(2)_LIB_FILES)" \
	    PLATFORM_DIR="$(call pair_setting,PLATFORM_DIR)" \
	    SPEF=$(ABSTRACT_RESULTS)/$(RX_PAIR_ABSTRACT_SOURCE).spef \
	    VIEW=$(PAIR_RESULTS)/rx_pair_$(1).lib $(3) \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(PAIR_LOGS)/views_$(1).log

.PHONY: rx_pair-views
rx_pair-views:
	mkdir -p $(PAIR_LOGS)
	$(call pair_view,slow,SLOW)
	$(call pair_view,typ,TYP)
	$(call pair_view,fast,FAST,ABSTRACT=$(RX_PAIR_LEF))

# Checks on the placed partition

.PHONY: rx_pair-ci rx_pair-ci-demo rx_pair-floorplan-check rx_pair-utilization rx_pair-check-demo

# Constraints, macros and supplies of the globally placed partition, in
# both sign-off modes, with the constraint files read in order
PAIR_CHECK_SDC ?= constraints/rx_pair.sdc
rx_pair-ci: rx_pair-gp
	for mode in func shift; do \
	    LAYOUT_DB=$(PAIR_RESULTS)/3_3_place_gp.odb SDC_FILE="$(PAIR_CHECK_SDC)" \
	    SLOW_LIB_FILES="$(call pair_setting,SLOW_LIB_FILES)" SIGNOFF_MODE=$$mode \
	    $(OPENROAD) flow/scripts/placement_check.tcl || exit 1; \
	done

# The placement check must fail on a constraint that matches nothing.
rx_pair-ci-demo: rx_pair-gp
	mkdir -p $(DEMO_WORK)
	echo 'set_load 0.020 [get_ports no_such_port]' > $(DEMO_WORK)/unmatched.sdc
	! LAYOUT_DB=$(PAIR_RESULTS)/3_3_place_gp.odb SDC_FILE="$(PAIR_CHECK_SDC) $(DEMO_WORK)/unmatched.sdc" \
	    SLOW_LIB_FILES="$(call pair_setting,SLOW_LIB_FILES)" SIGNOFF_MODE=func \
	    $(OPENROAD) flow/scripts/placement_check.tcl > $(DEMO_WORK)/unmatched.log
	grep -q "^FAIL unmatched.sdc read without a warning" $(DEMO_WORK)/unmatched.log
	@echo "placement check failed on the unmatched constraint, as it must"

# Floorplan and scan targets, held against the flow's settings
FLOORPLAN_CHECK_DB ?= $(PAIR_RESULTS)/3_place.odb
FLOORPLAN_CHECK_CONFIG ?= $(PAIR_CONFIG)
check_settings = UTILIZATION_RANGE MACRO_PLACE_HALO SCAN_CHAINS MAX_ROUTING_LAYER RESET_PORTS
define floorplan_check
	$(foreach name,$(check_settings),$(name)="$$($(ORFS) DESIGN_CONFIG=$(CURDIR)/$(2) WORK_HOME=$(CURDIR)/$(PAIR_WORK) print-$(name) | sed -n 's/^$(name): //p')") \
	TOP_LAYER_LIMIT="$$(python3 -c 'import tomllib; print(tomllib.load(open("signoff/rx_pair.limits.toml", "rb"))["routing"]["top_layer"])')" \
	LAYOUT_DB=$(1) $(OPENROAD) flow/scripts/floorplan_check.tcl
endef

rx_pair-floorplan-check: rx_pair-place
	$(call floorplan_check,$(FLOORPLAN_CHECK_DB),$(FLOORPLAN_CHECK_CONFIG))

UTILIZATION_DB ?= $(PAIR_RESULTS)/3_place.odb
rx_pair-utilization: rx_pair-place
	LAYOUT_DB=$(UTILIZATION_DB) $(OPENROAD) flow/scripts/utilization.tcl

# The floorplan check must fail on a rotated memory and on a signal layer
# above the specification's.
DEMO_WORK := $(PAIR_WORK)/check-demo
rx_pair-check-demo: rx_pair-place
	mkdir -p $(DEMO_WORK)
	LAYOUT_DB=$(PAIR_RESULTS)/3_place.odb ROTATED_DB=$(DEMO_WORK)/rotated.odb \
	    $(OPENROAD) tests/flow/rotate_macro.tcl
	! $(call floorplan_check,$(DEMO_WORK)/rotated.odb,$(PAIR_CONFIG)) > $(DEMO_WORK)/rotated.log
	grep -q "^FAIL .* signal pins off its south edge" $(DEMO_WORK)/rotated.log
	! $(call floorplan_check,$(PAIR_RESULTS)/3_place.odb,tests/flow/top_layer.mk) > $(DEMO_WORK)/top_layer.log
	grep -q "^FAIL MAX_ROUTING_LAYER TopMetal1 is above Metal5" $(DEMO_WORK)/top_layer.log
	@echo "floorplan check failed on both bad inputs, as it must"

# Memory clock lead against the flops' mean, and the delay cells before
# memory pins, at the slow and fast corners on sign-off's extraction
MEMORY_CLOCK_DB ?= $(PAIR_ECO)/6_final.odb
MEMORY_CLOCK_SPEF ?= build/signoff/rx_pair/parasitics
.PHONY: rx_pair-memory-clock
rx_pair-memory-clock:
	LAYOUT_DB=$(MEMORY_CLOCK_DB) SDC_FILE=constraints/rx_pair.sdc CORNER=slow_1p08V_125C \
	    LIB_FILES="$(call pair_setting,SLOW_LIB_FILES)" SPEF=$(MEMORY_CLOCK_SPEF)/slow_1p08V_125C.spef \
	    $(OPENROAD) tests/timing/memory_clock.tcl
	LAYOUT_DB=$(MEMORY_CLOCK_DB) SDC_FILE=constraints/rx_pair.sdc CORNER=fast_1p32V_m40C \
	    LIB_FILES="$(call pair_setting,FAST_LIB_FILES)" SPEF=$(MEMORY_CLOCK_SPEF)/fast_1p32V_m40C.spef \
	    $(OPENROAD) tests/timing/memory_clock.tcl

# Flat timing and clock insertion across both levels, read from each level's
# sign-off run
flat_libs = SLOW_LIB_FILES="$(call pair_setting,SLOW_LIB_FILES)" \
	    TYP_LIB_FILES="$(call pair_setting,TYP_LIB_FILES)" \
	    FAST_LIB_FILES="$(call pair_setting,FAST_LIB_FILES)" NUM_CORES=$(NUM_CORES)

.PHONY: flat-timing flat-insertion flat-check-demo
flat-timing:
	$(flat_libs) tests/timing/flat.sh timing

flat-insertion:
	$(flat_libs) tests/timing/flat.sh insertion

# Both scripts must fail on a missing SPEF, an unannotated net and an
# insertion above a lowered cap.
flat-check-demo:
	$(flat_libs) tests/timing/flat.sh demo

# Clock skew at the bus stations and the port registers, flat at the slow
# and fast corners. The check must fail on a missing SPEF and on a station
# and an edge without registers.
.PHONY: flat-skew flat-skew-demo
flat-skew:
	$(flat_libs) tests/timing/flat.sh skew

flat-skew-demo:
	$(flat_libs) tests/timing/flat.sh skew-demo

# Summaries of the flat timing sessions, and the partition's port budgets
# measured flat in all four positions at every corner, which fail on any row
# beyond its budget. The demos must fail on damaged copies of a clean run's
# reports, on a group without a timed path and on a budget that the top
# exceeds.
.PHONY: flat-summary flat-summary-demo flat-budgets flat-budgets-demo
flat-summary:
	$(flat_libs) tests/timing/flat.sh summary

flat-summary-demo:
	$(flat_libs) tests/timing/flat.sh summary-demo

flat-budgets:
	$(flat_libs) tests/timing/flat.sh budgets

flat-budgets-demo:
	$(flat_libs) tests/timing/flat.sh budgets-demo

# Routes, repeater interval, station segments and cycle counts of the long
# buses, on the routed top and both levels' sign-off runs. The checks must
# fail on a changed table entry, a bypassed station register and a station
# net without parasitics.
.PHONY: bus-routes bus-interval bus-segments bus-cycles bus-check-demo
bus-routes:
	$(flat_libs) tests/bus/run.sh routes

bus-interval:
	$(flat_libs) tests/bus/run.sh interval

bus-segments:
	$(flat_libs) tests/bus/run.sh segments

bus-cycles:
	$(flat_libs) tests/bus/run.sh cycles

bus-check-demo:
	$(flat_libs) tests/bus/run.sh demo

# Top level
-include flow/viterbo_rx/rules.mk

# Hand-off views of both levels
-include flow/handoff/handoff.mk

# Functional ECO of release 1.1
-include flow/eco/eco.mk

# Strict antenna check on the merged top
-include tests/drc/antenna.mk

# Release 1.2 partition
-include flow/eco/low_power.mk

# Release 1.2 views and top
-include flow/eco/low_power_top.mk

# Release 1.3 partition and top
-include flow/eco/release_1_3.mk
