# Release 1.2 views and top. The 1.2 partition's views are written from its
# final database into a folder of their own beside its flow variants. The
# top of release 1.2 is release 1.0's routed top, kept as it is, with the
# 1.2 partition's GDS merged in, as for release 1.1.

LOW_POWER_VIEWS = $(LOW_POWER_WORK)/results/ihp-sg13g2/rx_pair/views
LOW_POWER_LEF = $(LOW_POWER_VIEWS)/rx_pair.lef
LOW_POWER_GDS = $(LOW_POWER_FINAL)/6_final.gds

# A work folder named on make's command line is taken as it stands, and its
# partition is not built again here.
LOW_POWER_BUILD := $(if $(filter command line,$(origin LOW_POWER_WORK)),,rx_pair-low-power)

low_power_view = LAYOUT_DB=$(LOW_POWER_FINAL)/6_final.odb \
	    SDC_FILE=constraints/rx_pair.sdc \
	    LIB_FILES="$(call pair_setting,$(2)_LIB_FILES)" \
	    PLATFORM_DIR="$(call pair_setting,PLATFORM_DIR)" \
	    SPEF=$(LOW_POWER_FINAL)/6_final.spef \
	    VIEW=$(LOW_POWER_VIEWS)/rx_pair_$(1).lib $(3) \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOW_POWER_VIEWS)/views_$(1).log

.PHONY: rx_pair-low-power-views rx_pair-low-power-views-run viterbo_rx-low-power viterbo_rx-low-power-run
rx_pair-low-power-views: $(LOW_POWER_BUILD)
	$(STAGE) $(LOW_POWER_VIEWS)/views.sha256 $(LOW_POWER_LEF) \
	    $(LOW_POWER_FINAL)/6_final.odb $(LOW_POWER_FINAL)/6_final.spef \
	    flow/scripts/views.tcl constraints/rx_pair.sdc -- \
	    $(MAKE) --no-print-directory rx_pair-low-power-views-run

# one corner a session, as for release 1.0's views
rx_pair-low-power-views-run:
	mkdir -p $(LOW_POWER_VIEWS)
	$(call low_power_view,slow,SLOW)
	$(call low_power_view,typ,TYP)
	$(call low_power_view,fast,FAST,ABSTRACT=$(LOW_POWER_LEF))

# Release 1.0's routed top is checked on the partition's final views, which
# built it, whatever RX_PAIR_ABSTRACT_SOURCE says. Taken as a prerequisite
# with the placed views, it would write release 1.0's views again from the
# placed partition and rebuild the whole top.
TOP_LOW_POWER_VARIANT := low_power
TOP_LOW_POWER = $(TOP_WORK)/results/ihp-sg13g2/viterbo_rx/$(TOP_LOW_POWER_VARIANT)
viterbo_rx-low-power: rx_pair-low-power-views
	+$(MAKE) --no-print-directory viterbo_rx-eco RX_PAIR_ABSTRACT_SOURCE=6_final
	$(STAGE) $(TOP_WORK)/$(TOP_LOW_POWER_VARIANT).sha256 $(TOP_LOW_POWER)/6_final.gds \
	    $(TOP_WORK)/eco.sha256 $(LOW_POWER_VIEWS)/views.sha256 $(LOW_POWER_GDS) -- \
	    $(MAKE) --no-print-directory viterbo_rx-low-power-run

# release 1.0's routed top as it is, streamed again with the 1.2 partition GDS
viterbo_rx-low-power-run:
	rm -rf $(TOP_LOW_POWER)
	mkdir -p $(TOP_LOW_POWER) $(TOP_WORK)/logs/ihp-sg13g2/viterbo_rx/$(TOP_LOW_POWER_VARIANT) \
	    $(TOP_WORK)/reports/ihp-sg13g2/viterbo_rx/$(TOP_LOW_POWER_VARIANT)
	cp $(addprefix $(TOP_ECO)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_LOW_POWER)/
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_LOW_POWER_VARIANT) RX_PAIR_GDS=$(CURDIR)/$(LOW_POWER_GDS) do-gds

# Flat checks on release 1.2's layouts
# Each target runs the flat.sh task of its name (low-power-flat-budgets runs
# budgets) on both levels' 1.2 sign-off runs, whose folders are set in the
# script's environment. The budgets are release 1.2's, and each row must keep
# 0.020 ns of its budget.
LOW_POWER_TOP_SIGNOFF ?= build/signoff/viterbo_rx_low_power
LOW_POWER_PAIR_SIGNOFF ?= build/signoff/rx_pair_low_power
LOW_POWER_FLAT_OUT ?= build/flat_timing_low_power
LOW_POWER_FLAT_LABEL ?= Release 1.2's final layouts.
LOW_POWER_FLAT_SOURCE ?= release 1.2's final layouts
LOW_POWER_FLAT_TASKS := timing insertion skew summary budgets demo skew-demo summary-demo budgets-demo

.PHONY: $(addprefix low-power-flat-,$(LOW_POWER_FLAT_TASKS))
$(addprefix low-power-flat-,$(LOW_POWER_FLAT_TASKS)):
	TOP_SIGNOFF=$(LOW_POWER_TOP_SIGNOFF) PAIR_SIGNOFF=$(LOW_POWER_PAIR_SIGNOFF) FLAT_OUT=$(LOW_POWER_FLAT_OUT) \
	    BUDGET_SOURCE="$(LOW_POWER_FLAT_SOURCE)" FLAT_LABEL="$(LOW_POWER_FLAT_LABEL)" \
	    BUDGET_LINES=1.2 BUDGET_MARGIN_NS=0.020 \
	    $(flat_libs) tests/timing/flat.sh $(@:low-power-flat-%=%)
