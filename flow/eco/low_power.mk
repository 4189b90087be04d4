# Release 1.2 partition (power recovery), implemented again by the
# partition's own rules from the RTL of build/eco/low_power at release 1.0's
# floorplan. The rules run with a work folder, RTL folder, hooks and sign-off
# configuration of the release's own, so that release 1.0's stamps and
# results stay as they are.

LOW_POWER_SERIES := low_power
LOW_POWER_TREE := build/eco/low_power
LOW_POWER_WORK := build/rx_pair_low_power
LOW_POWER_CONFIG := signoff/rx_pair_low_power.toml
LOW_POWER_BASE := $(LOW_POWER_WORK)/results/ihp-sg13g2/rx_pair/base
LOW_POWER_FINAL := $(LOW_POWER_WORK)/results/ihp-sg13g2/rx_pair/eco4
# The final stage makes its GDS by ORFS's do-gds. ORFS's rule for the GDS
# file goes back through the results' dates to the RTL, so a tree made
# again after synthesis started the whole flow again inside that stage (run
# V0C), past the stamps and with detailed routing at NUM_CORES.
low_power_rules = $(MAKE) --no-print-directory PAIR_WORK=$(LOW_POWER_WORK) PAIR_RTL=$(LOW_POWER_TREE)/rtl \
	    PAIR_SIGNOFF_CONFIG=$(LOW_POWER_CONFIG) PAIR_HOOKS="$(sort $(wildcard flow/rx_pair/*))" \
	    PAIR_GDS_RULE=do-gds \
	    VERILOG_FILES="$$(echo $(CURDIR)/$(LOW_POWER_TREE)/rtl/lib/*.sv $(CURDIR)/$(LOW_POWER_TREE)/rtl/pair/*.sv)" \
	    POST_CTS_TCL=$(CURDIR)/flow/rx_pair/low_power_post_cts.tcl \
	    PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rx_pair/low_power_pre_grt.tcl

# The frozen sources with release 1.1's and 1.2's patches, and their cases.
# The locked main bench of release 1.1 reads its cases from release 1.1's
# tree (build/eco/signal_quality/tests/cases), so that tree is made first:
# without it every 1.2 bench run stops on a missing case file.
.PHONY: low-power-tree
low-power-tree: eco-tree
	$(STAGE) build/eco/$(LOW_POWER_SERIES).sha256 $(LOW_POWER_TREE)/tests/cases/gating_1_2.hex \
	    rtl tb model tests eco flow/eco/tree.sh -- \
	    bash flow/eco/tree.sh $(LOW_POWER_SERIES) $(LOW_POWER_TREE)

# Through the tree, routing and the three ECO rounds. The tree's clock
# check (rx_pair-low-power-clock) is a step of its own in make signoff
# rather than a stop here, so that a tree outside its target is reported as
# a failed step and the release's layouts are still made.
.PHONY: rx_pair-low-power
rx_pair-low-power: low-power-tree
	+$(low_power_rules) rx_pair-eco
	+$(low_power_rules) rx_pair-low-power-slew

# Clock slew round after the third ECO round (flow/eco/low_power_clock_slew.tcl),
# a variant of its own (eco4), on sign-off's typical extraction of eco3
.PHONY: rx_pair-low-power-slew rx_pair-low-power-slew-run
rx_pair-low-power-slew:
	$(STAGE) $(PAIR_WORK)/eco4_parasitics.sha256 $(PAIR_WORK)/eco4_parasitics/parasitics/typ_1p20V_25C.spef \
	    $(PAIR_WORK)/eco3.sha256 -- \
	    signoff run $(PAIR_SIGNOFF_CONFIG) --only parasitics -D variant=eco3 -j 1 \
	    --out $(PAIR_WORK)/eco4_parasitics
	$(STAGE) $(PAIR_WORK)/eco4.sha256 $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco4/6_final.gds \
	    $(PAIR_WORK)/eco4_parasitics.sha256 flow/eco/low_power_clock_slew.tcl -- \
	    $(MAKE) --no-print-directory rx_pair-low-power-slew-run

rx_pair-low-power-slew-run:
	mkdir -p $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco4 $(PAIR_WORK)/logs/ihp-sg13g2/rx_pair/eco4
	LAYOUT_DB=$(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco3/6_final.odb \
	    ECO_DB=$(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco4/6_1_fill.odb \
	    SDC_FILE=constraints/rx_pair.sdc \
	    LIB_FILES="$(call pair_setting,TYP_LIB_FILES)" \
	    SPEF=$(PAIR_WORK)/eco4_parasitics/parasitics/typ_1p20V_25C.spef \
	    PLATFORM_DIR="$(call pair_setting,PLATFORM_DIR)" \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FASTROUTE_TCL=flow/scripts/fastroute.tcl \
	    REPORT_DIR=$(PAIR_WORK)/reports/ihp-sg13g2/rx_pair/eco4 \
	    openroad -exit -no_splash -threads $(ROUTE_CORES) flow/eco/low_power_clock_slew.tcl 2>&1 \
	    | tee $(PAIR_WORK)/logs/ihp-sg13g2/rx_pair/eco4/clock_slew.log
	cp $(PAIR_RESULTS)/6_final.sdc $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/eco4/6_1_fill.sdc
	$(PAIR_FLOW) FLOW_VARIANT=eco4 do-6_report do-gds

# Flops' mean clock arrival and memory clock lead
# The top's tree is balanced to release 1.1's partition and its budgets
# count from the partition's mean flop arrival, which sign-off's extraction
# of 1.1's final partition gives as 1.881 ns at the slow corner and 0.821 ns
# at the fast one (run M11). Release 1.2 must keep it within 0.025 ns. After
# the tree it is judged on the flow's placement estimate, which reads later
# than sign-off's extraction of the routed result. The offset follows the
# tree's root, since the estimate reads the long run from the clock port
# slower than the extraction does. With the port driving that run, as in
# release 1.0's tree and in release 1.2's, it was 0.118 ns at slow and
# 0.201 ns at fast (run W2, the 1.2 RTL), and 0.113 and 0.191 ns on release
# 1.0's base flow; with a buffer stage at the port it was smaller (0.061
# and 0.133 ns in run V0B, 0.066 and 0.136 ns in run W1).
LOW_POWER_FLOP_MEAN_SLOW := 1.881
LOW_POWER_FLOP_MEAN_FAST := 0.821
LOW_POWER_ESTIMATE_SLOW := 0.118
LOW_POWER_ESTIMATE_FAST := 0.201
LOW_POWER_CLOCK_DB ?= $(LOW_POWER_BASE)/4_cts.odb
# $(call low_power_clock,DB,CORNER,LIBS,PARASITICS,GOAL[,LEAD_RANGE])
low_power_clock = LAYOUT_DB=$(1) SDC_FILE=constraints/rx_pair.sdc CORNER=$(2) \
	    LIB_FILES="$(call pair_setting,$(3)_LIB_FILES)" $(4) FLOP_MEAN_GOAL=$(5) LEAD_RANGE="$(6)" \
	    $(OPENROAD) tests/timing/memory_clock.tcl
add = $(shell echo '$(1) $(2)' | awk '{printf "%.3f", $$1 + $$2}')

# Both corners are judged before the check fails, so that one miss does
# not hide the other.
.PHONY: rx_pair-low-power-clock rx_pair-low-power-clock-final
rx_pair-low-power-clock:
	failed=0; \
	$(call low_power_clock,$(LOW_POWER_CLOCK_DB),slow_1p08V_125C,SLOW,ESTIMATE_RC="$(call pair_setting,PLATFORM_DIR)/setRC.tcl",$(call add,$(LOW_POWER_FLOP_MEAN_SLOW),$(LOW_POWER_ESTIMATE_SLOW))) || failed=1; \
	$(call low_power_clock,$(LOW_POWER_CLOCK_DB),fast_1p32V_m40C,FAST,ESTIMATE_RC="$(call pair_setting,PLATFORM_DIR)/setRC.tcl",$(call add,$(LOW_POWER_FLOP_MEAN_FAST),$(LOW_POWER_ESTIMATE_FAST))) || failed=1; \
	exit $$failed

# On sign-off's extraction of a routed result, read with the flow's own
# database. Sign-off's exported layout names the gated trees' clock nets
# with a plain slash, which the extraction's names do not match, and it
# left those nets unannotated (1.1's mean read 0.037 ns early). The
# memories' lead is held to release 1.1's range as well (run M11).
LOW_POWER_CLOCK_FINAL ?= $(LOW_POWER_FINAL)/6_final.odb
LOW_POWER_CLOCK_SPEF ?= build/signoff/rx_pair_low_power/parasitics
LOW_POWER_LEAD_SLOW := 0.708 0.783
LOW_POWER_LEAD_FAST := 0.308 0.361
rx_pair-low-power-clock-final:
	failed=0; \
	$(call low_power_clock,$(LOW_POWER_CLOCK_FINAL),slow_1p08V_125C,SLOW,SPEF=$(LOW_POWER_CLOCK_SPEF)/slow_1p08V_125C.spef,$(LOW_POWER_FLOP_MEAN_SLOW),$(LOW_POWER_LEAD_SLOW)) || failed=1; \
	$(call low_power_clock,$(LOW_POWER_CLOCK_FINAL),fast_1p32V_m40C,FAST,SPEF=$(LOW_POWER_CLOCK_SPEF)/fast_1p32V_m40C.spef,$(LOW_POWER_FLOP_MEAN_FAST),$(LOW_POWER_LEAD_FAST)) || failed=1; \
	exit $$failed

# Minimum-delay margins of the partition's own port paths, at every corner
# in both modes, on sign-off's extraction read with the flow's database and
# release 1.2's constraints: each port group must keep 0.020 ns.
LOW_POWER_SDC := constraints/rx_pair.sdc constraints/rx_pair_eco.sdc constraints/rx_pair_low_power.sdc
LOW_POWER_PORTS_OUT ?= build/port_margins_low_power
low_power_ports = LAYOUT_DB=$(LOW_POWER_CLOCK_FINAL) SPEF=$(LOW_POWER_CLOCK_SPEF)/$(2).spef \
	    LIB_FILES="$(call pair_setting,$(1)_LIB_FILES)" CORNER=$(2) SIGNOFF_MODE=$(3) \
	    SDC_FILES="$(LOW_POWER_SDC)" $(4) $(OPENROAD) tests/timing/port_margins.tcl

.PHONY: rx_pair-low-power-ports rx_pair-low-power-ports-demo
rx_pair-low-power-ports:
	rm -rf $(LOW_POWER_PORTS_OUT) && mkdir -p $(LOW_POWER_PORTS_OUT)
	failed=0; \
	for mode in func shift; do \
	    $(call low_power_ports,SLOW,slow_1p08V_125C,$$mode,REPORT=$(LOW_POWER_PORTS_OUT)/margins.txt) || failed=1; \
	    $(call low_power_ports,TYP,typ_1p20V_25C,$$mode,REPORT=$(LOW_POWER_PORTS_OUT)/margins.txt) || failed=1; \
	    $(call low_power_ports,FAST,fast_1p32V_m40C,$$mode,REPORT=$(LOW_POWER_PORTS_OUT)/margins.txt) || failed=1; \
	done; \
	exit $$failed

# The check must fail on a margin that no port keeps and on a missing
# extraction.
rx_pair-low-power-ports-demo:
	out=$$($(call low_power_ports,FAST,fast_1p32V_m40C,func,MARGIN_NS=5.0)); status=$$?; \
	echo "$$out" | grep "^FAIL" | head -3; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q "below the 5.000 ns margin"
	out=$$($(call low_power_ports,FAST,fast_1p32V_m40C,func,SPEF=$(LOW_POWER_PORTS_OUT)/missing.spef)); status=$$?; \
	echo "$$out" | grep "^FAIL"; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q "^FAIL no file"
	@echo "port margin check failed on both bad inputs, as it must"

# The 1.2 partition through placement, its own checks there and its placed
# views (for the top's placement in CI), by the partition's rules. The
# placement check reads the release's three constraint files in order.
LOW_POWER_PLACED := place ci ci-demo floorplan-check check-demo
.PHONY: $(addprefix rx_pair-low-power-,$(LOW_POWER_PLACED)) rx_pair-low-power-placed-views
$(addprefix rx_pair-low-power-,$(LOW_POWER_PLACED)): low-power-tree
	+$(low_power_rules) PAIR_CHECK_SDC="$(LOW_POWER_SDC)" $(@:rx_pair-low-power-%=rx_pair-%)

rx_pair-low-power-placed-views: low-power-tree
	+$(low_power_rules) RX_PAIR_ABSTRACT_SOURCE=3_place rx_pair-abstract
