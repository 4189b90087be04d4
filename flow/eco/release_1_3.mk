# Release 1.3: release 1.2's series with the top's core-reset handshake
# (eco/core_reset) and the partition's start-up restart (eco/start_up). The
# partition is implemented again by release 1.2's rules from the 1.3 RTL, and
# the top by its own rules from the 1.3 top RTL on release 1.0's partition
# views, as release 1.0's top was built. The 1.3 partition's GDS is merged in
# afterwards, and sign-off reads the 1.3 partition's final views.

RELEASE_1_3_TREE := build/eco/release_1_3
RELEASE_1_3_WORK := build/rx_pair_release_1_3
# After release 1.2's rounds (eco to eco4) the partition takes a capture-clock
# delay round of its own (eco5, flow/eco/release_1_3_skew.tcl).
RELEASE_1_3_FINAL := $(RELEASE_1_3_WORK)/results/ihp-sg13g2/rx_pair/eco5
RELEASE_1_3_TOP_WORK := build/viterbo_rx_release_1_3

release_1_3_pair = $(MAKE) --no-print-directory LOW_POWER_SERIES=release_1_3 LOW_POWER_TREE=$(RELEASE_1_3_TREE) \
	    LOW_POWER_WORK=$(RELEASE_1_3_WORK) LOW_POWER_CONFIG=signoff/rx_pair_release_1_3.toml \
	    LOW_POWER_CLOCK_SPEF=build/signoff/rx_pair_release_1_3/parasitics \
	    LOW_POWER_PORTS_OUT=build/port_margins_release_1_3 LOW_POWER_FINAL=$(RELEASE_1_3_FINAL)

.PHONY: release-1-3-tree rx_pair-release-1-3 rx_pair-release-1-3-clock rx_pair-release-1-3-clock-final \
        rx_pair-release-1-3-ports rx_pair-release-1-3-views viterbo_rx-release-1-3-route \
        viterbo_rx-release-1-3 viterbo_rx-release-1-3-run

# The 1.2 gating bench, which the 1.3 configurations run too, reads its
# cases from release 1.2's tree, so that tree is made first.
release-1-3-tree: low-power-tree
	+$(release_1_3_pair) low-power-tree

rx_pair-release-1-3:
	+$(release_1_3_pair) rx_pair-low-power
	+$(MAKE) --no-print-directory rx_pair-release-1-3-eco5

# The capture-clock delay round, on sign-off's extraction of eco4, by the
# partition's rules in the 1.3 work folder
.PHONY: rx_pair-release-1-3-eco5 rx_pair-release-1-3-skew-rules rx_pair-release-1-3-skew rx_pair-release-1-3-skew-run
rx_pair-release-1-3-eco5:
	+$(release_1_3_pair) rx_pair-release-1-3-skew-rules

rx_pair-release-1-3-skew-rules:
	+$(low_power_rules) rx_pair-release-1-3-skew

rx_pair-release-1-3-skew:
	$(STAGE) $(PAIR_WORK)/eco5_parasitics.sha256 $(PAIR_WORK)/eco5_parasitics/parasitics/slow_1p08V_125C.spef \
	    $(PAIR_WORK)/eco4.sha256 -- \
	    signoff run $(PAIR_SIGNOFF_CONFIG) --only parasitics -D variant=eco4 -j 1 \
	    --out $(PAIR_WORK)/eco5_parasitics
	$(STAGE) $(PAIR_WORK)/eco5.sha256 $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco5/6_final.gds \
	    $(PAIR_WORK)/eco5_parasitics.sha256 flow/eco/release_1_3_skew.tcl $(LOW_POWER_SDC) -- \
	    $(MAKE) --no-print-directory rx_pair-release-1-3-skew-run

rx_pair-release-1-3-skew-run:
	mkdir -p $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco5 $(PAIR_WORK)/logs/ihp-sg13g2/rx_pair/eco5
	LAYOUT_DB=$(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco4/6_final.odb \
	    ECO_DB=$(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco5/6_1_fill.odb \
	    SDC_FILES="$(LOW_POWER_SDC)" \
	    SLOW_LIB_FILES="$(call pair_setting,SLOW_LIB_FILES)" \
	    FAST_LIB_FILES="$(call pair_setting,FAST_LIB_FILES)" \
	    SLOW_SPEF=$(PAIR_WORK)/eco5_parasitics/parasitics/slow_1p08V_125C.spef \
	    FAST_SPEF=$(PAIR_WORK)/eco5_parasitics/parasitics/fast_1p32V_m40C.spef \
	    PLATFORM_DIR="$(call pair_setting,PLATFORM_DIR)" \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FASTROUTE_TCL=flow/scripts/fastroute.tcl \
	    REPORT_DIR=$(PAIR_WORK)/reports/ihp-sg13g2/rx_pair/eco5 \
	    openroad -exit -no_splash -threads $(ROUTE_CORES) flow/eco/release_1_3_skew.tcl 2>&1 \
	    | tee $(PAIR_WORK)/logs/ihp-sg13g2/rx_pair/eco5/skew.log
	cp $(PAIR_RESULTS)/6_final.sdc $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco5/6_1_fill.sdc
	$(PAIR_FLOW) FLOW_VARIANT=eco5 do-6_report do-gds

rx_pair-release-1-3-clock:
	+$(release_1_3_pair) rx_pair-low-power-clock

rx_pair-release-1-3-clock-final:
	+$(release_1_3_pair) rx_pair-low-power-clock-final

rx_pair-release-1-3-ports:
	+$(release_1_3_pair) rx_pair-low-power-ports

rx_pair-release-1-3-ports-demo:
	+$(release_1_3_pair) rx_pair-low-power-ports-demo

rx_pair-release-1-3-views:
	+$(release_1_3_pair) rx_pair-low-power-views

# The 1.3 partition through placement, its own checks there and its placed
# views (for the top's placement in CI), by release 1.2's rules
RELEASE_1_3_PLACED := $(addprefix rx_pair-release-1-3-,$(LOW_POWER_PLACED) placed-views)
.PHONY: $(RELEASE_1_3_PLACED)
$(RELEASE_1_3_PLACED):
	+$(release_1_3_pair) $(@:rx_pair-release-1-3-%=rx_pair-low-power-%)

# Flat checks on release 1.3's layouts (low-power-flat-TASK on the two 1.3
# sign-off runs), with release 1.2's budgets, which 1.3 keeps
RELEASE_1_3_FLAT := $(addprefix release-1-3-flat-,$(LOW_POWER_FLAT_TASKS))
.PHONY: rx_pair-release-1-3-ports-demo $(RELEASE_1_3_FLAT)
$(RELEASE_1_3_FLAT):
	+$(MAKE) --no-print-directory $(@:release-1-3-flat-%=low-power-flat-%) \
	    LOW_POWER_TOP_SIGNOFF=build/signoff/viterbo_rx_release_1_3 \
	    LOW_POWER_PAIR_SIGNOFF=build/signoff/rx_pair_release_1_3 \
	    LOW_POWER_FLAT_OUT=build/flat_timing_release_1_3 \
	    LOW_POWER_FLAT_LABEL="Release 1.3's final layouts." \
	    LOW_POWER_FLAT_SOURCE="release 1.3's final layouts"

# The top from its 1.3 RTL through routing and its ECO round, in a work
# folder of its own
viterbo_rx-release-1-3-route: release-1-3-tree
	+$(MAKE) --no-print-directory TOP_WORK=$(RELEASE_1_3_TOP_WORK) TOP_RTL=$(RELEASE_1_3_TREE)/rtl \
	    TOP_SDC=constraints/viterbo_rx_release_1_3.sdc \
	    RX_PAIR_ABSTRACT_SOURCE=6_final viterbo_rx-eco

# After the ECO round the 1.3 top takes a long-net buffer round of its own
# (flow/eco/release_1_3_top_wire.tcl) on sign-off's extraction of that
# round, as variant wire of its work folder.
.PHONY: viterbo_rx-release-1-3-wire viterbo_rx-release-1-3-wire-rules viterbo_rx-release-1-3-wire-run
viterbo_rx-release-1-3-wire: viterbo_rx-release-1-3-route
	+$(MAKE) --no-print-directory TOP_WORK=$(RELEASE_1_3_TOP_WORK) TOP_RTL=$(RELEASE_1_3_TREE)/rtl \
	    TOP_SDC=constraints/viterbo_rx_release_1_3.sdc \
	    RX_PAIR_ABSTRACT_SOURCE=6_final viterbo_rx-release-1-3-wire-rules

TOP_WIRE = $(TOP_WORK)/results/ihp-sg13g2/viterbo_rx/wire
viterbo_rx-release-1-3-wire-rules:
	$(STAGE) $(TOP_WORK)/wire_parasitics.sha256 $(TOP_WORK)/wire_parasitics/parasitics/slow_1p08V_125C.spef \
	    $(TOP_WORK)/eco.sha256 -- \
	    signoff run signoff/viterbo_rx.toml --only parasitics -D variant=eco -D work=$(TOP_WORK) -j 1 \
	    --out $(TOP_WORK)/wire_parasitics
	$(STAGE) $(TOP_WORK)/wire.sha256 $(TOP_WIRE)/6_final.gds \
	    $(TOP_WORK)/wire_parasitics.sha256 flow/eco/release_1_3_top_wire.tcl $(TOP_SDC) -- \
	    $(MAKE) --no-print-directory viterbo_rx-release-1-3-wire-run

viterbo_rx-release-1-3-wire-run:
	mkdir -p $(TOP_WIRE) $(TOP_WORK)/logs/ihp-sg13g2/viterbo_rx/wire
	LAYOUT_DB=$(TOP_ECO)/6_final.odb ECO_DB=$(TOP_WIRE)/6_1_fill.odb \
	    SDC_FILES="$(TOP_SDC)" \
	    SLOW_LIB_FILES="$(call top_setting,SLOW_LIB_FILES)" \
	    FAST_LIB_FILES="$(call top_setting,FAST_LIB_FILES)" \
	    SLOW_SPEF=$(TOP_WORK)/wire_parasitics/parasitics/slow_1p08V_125C.spef \
	    FAST_SPEF=$(TOP_WORK)/wire_parasitics/parasitics/fast_1p32V_m40C.spef \
	    PLATFORM_DIR="$(call top_setting,PLATFORM_DIR)" \
	    MIN_ROUTING_LAYER="$(call top_setting,MIN_ROUTING_LAYER)" \
	    MAX_ROUTING_LAYER="$(call top_setting,MAX_ROUTING_LAYER)" \
	    FASTROUTE_TCL=flow/scripts/fastroute.tcl \
	    REPORT_DIR=$(TOP_WORK)/reports/ihp-sg13g2/viterbo_rx/wire \
	    openroad -exit -no_splash -threads $(ROUTE_CORES) flow/eco/release_1_3_top_wire.tcl 2>&1 \
	    | tee $(TOP_WORK)/logs/ihp-sg13g2/viterbo_rx/wire/wire.log
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_WIRE)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_WIRE)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=wire RX_PAIR_GDS=$(RX_PAIR_GDS) do-6_report do-gds

# The routed 1.3 top as it is, streamed again with the 1.3 partition's GDS,
# as variant release_1_3 of the top's work folder, which its sign-off reads
TOP_RELEASE_1_3 = $(TOP_WORK)/results/ihp-sg13g2/viterbo_rx/release_1_3
RELEASE_1_3_TOP_ECO = $(RELEASE_1_3_TOP_WORK)/results/ihp-sg13g2/viterbo_rx/wire
viterbo_rx-release-1-3: viterbo_rx-release-1-3-wire rx_pair-release-1-3-views
	$(STAGE) $(TOP_WORK)/release_1_3.sha256 $(TOP_RELEASE_1_3)/6_final.gds \
	    $(RELEASE_1_3_TOP_WORK)/wire.sha256 $(RELEASE_1_3_WORK)/results/ihp-sg13g2/rx_pair/views/views.sha256 \
	    $(RELEASE_1_3_FINAL)/6_final.gds -- \
	    $(MAKE) --no-print-directory viterbo_rx-release-1-3-run

viterbo_rx-release-1-3-run:
	rm -rf $(TOP_RELEASE_1_3)
	mkdir -p $(TOP_RELEASE_1_3) $(TOP_WORK)/logs/ihp-sg13g2/viterbo_rx/release_1_3 \
	    $(TOP_WORK)/reports/ihp-sg13g2/viterbo_rx/release_1_3
	cp $(addprefix $(RELEASE_1_3_TOP_ECO)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_RELEASE_1_3)/
	cp $(RELEASE_1_3_TOP_WORK)/results/ihp-sg13g2/viterbo_rx/base/1_2_yosys.v $(TOP_RELEASE_1_3)/
	$(TOP_FLOW) FLOW_VARIANT=release_1_3 RX_PAIR_GDS=$(CURDIR)/$(RELEASE_1_3_FINAL)/6_final.gds do-gds
