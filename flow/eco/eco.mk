# Functional ECO of release 1.1 (signal quality register) on release 1.0's
# routed partition. The frozen sources stay as they are, so that the rules
# above rebuild release 1.0. The ECO's patches (eco/signal_quality) apply to
# a copy of them, which the ECO stages and the ECO's sign-off read.

ECO_NAME := signal_quality
ECO_TREE := build/eco/$(ECO_NAME)
ECO_RESULTS := $(PAIR_WORK)/results/ihp-sg13g2/rx_pair/$(ECO_NAME)
ECO_VERILOG = $$(echo $(CURDIR)/$(ECO_TREE)/rtl/lib/*.sv $(CURDIR)/$(ECO_TREE)/rtl/pair/*.sv)

.PHONY: eco-tree rx_pair-eco-synth
eco-tree:
	$(STAGE) build/eco/$(ECO_NAME).sha256 $(ECO_TREE)/tests/cases/workload.hex \
	    rtl tb model tests eco/$(ECO_NAME) flow/eco/tree.sh -- \
	    bash flow/eco/tree.sh $(ECO_NAME) $(ECO_TREE)

# The changed RTL synthesized whole, as release 1.0's was: the reference of
# the ECO's equivalence proof and the source of its new cells. It reads the
# copy's RTL alone, so that a change of the benches keeps the ECO's layout.
rx_pair-eco-synth: eco-tree
	$(STAGE) $(PAIR_WORK)/$(ECO_NAME)_synth.sha256 $(ECO_RESULTS)/1_2_yosys.v \
	    $(ECO_TREE)/rtl/lib $(ECO_TREE)/rtl/pair flow/rx_pair/synth.mk constraints/rx_pair.sdc -- \
	    $(PAIR_FLOW) FLOW_VARIANT=$(ECO_NAME) VERILOG_FILES="$(ECO_VERILOG)" clean_synth synth

# The signal quality unit added to release 1.0's final partition
# (flow/eco/signal_quality.tcl). It works on sign-off's own extraction of
# that database, and the round is kept only if the result meets timing in
# both sign-off modes at the slow and fast corners on sign-off's extraction
# of it (flow/eco/signal_quality_timing.tcl).
ECO_START := $(PAIR_ECO)
ECO_REPORTS := $(PAIR_WORK)/reports/ihp-sg13g2/rx_pair/$(ECO_NAME)
ECO_RUN_LOGS := $(PAIR_WORK)/logs/ihp-sg13g2/rx_pair/$(ECO_NAME)
ECO_SDC_FILES := constraints/rx_pair.sdc constraints/rx_pair_eco.sdc

.PHONY: rx_pair-signal-quality rx_pair-signal-quality-run
rx_pair-signal-quality: rx_pair-eco rx_pair-eco-synth
	$(STAGE) $(PAIR_WORK)/$(ECO_NAME)_parasitics.sha256 $(PAIR_WORK)/$(ECO_NAME)_parasitics/parasitics/slow_1p08V_125C.spef \
	    $(PAIR_WORK)/eco3.sha256 -- \
	    signoff run signoff/rx_pair.toml --only parasitics -D variant=eco3 -j 1 \
	    --out $(PAIR_WORK)/$(ECO_NAME)_parasitics
	$(STAGE) $(PAIR_WORK)/$(ECO_NAME).sha256 $(ECO_RESULTS)/6_final.gds \
	    $(PAIR_WORK)/eco3.sha256 $(PAIR_WORK)/$(ECO_NAME)_synth.sha256 $(PAIR_WORK)/$(ECO_NAME)_parasitics.sha256 \
	    flow/eco/signal_quality.tcl flow/eco/quality_cells.py flow/eco/signal_quality_timing.tcl \
	    flow/eco/eco.mk flow/scripts/fastroute.tcl $(ECO_SDC_FILES) -- \
	    $(MAKE) --no-print-directory rx_pair-signal-quality-run

rx_pair-signal-quality-run:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_RUN_LOGS)
	python3 flow/eco/quality_cells.py $(ECO_RESULTS)/1_2_yosys.v rx_pair u_quality $(ECO_RESULTS)/quality_cells.tcl
	LAYOUT_DB=$(ECO_START)/6_final.odb ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
	    SDC_FILE=constraints/rx_pair.sdc QUALITY_CELLS=$(ECO_RESULTS)/quality_cells.tcl \
	    SLOW_LIB_FILES="$(call pair_setting,SLOW_LIB_FILES)" \
	    FAST_LIB_FILES="$(call pair_setting,FAST_LIB_FILES)" \
	    SLOW_SPEF=$(PAIR_WORK)/$(ECO_NAME)_parasitics/parasitics/slow_1p08V_125C.spef \
	    FAST_SPEF=$(PAIR_WORK)/$(ECO_NAME)_parasitics/parasitics/fast_1p32V_m40C.spef \
	    PLATFORM_DIR="$(call pair_setting,PLATFORM_DIR)" \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FASTROUTE_TCL=flow/scripts/fastroute.tcl \
	    REPORT_DIR=$(ECO_REPORTS) \
	    openroad -exit -no_splash -threads $(ROUTE_CORES) flow/eco/signal_quality.tcl 2>&1 \
	    | tee $(ECO_RUN_LOGS)/signal_quality.log
	cp $(PAIR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(PAIR_FLOW) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds
	signoff run signoff/rx_pair_eco.toml --only parasitics -j 1 --out $(PAIR_WORK)/$(ECO_NAME)_final_parasitics
	# All four are timed before the round is judged, so that one failure
	# does not hide another. They read sign-off's export of the layout, to
	# which its extraction's names belong. On the flow's own database the
	# clock nets of the gated trees (u_echo/write_clk) went unannotated, and
	# release 1.0's hold on them read 0.12 ns short.
	failed=0; \
	for mode in func shift; do \
	    for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	        libs="$(call pair_setting,SLOW_LIB_FILES)"; \
	        [ $$corner = slow_1p08V_125C ] || libs="$(call pair_setting,FAST_LIB_FILES)"; \
	        LAYOUT_DB=$(PAIR_WORK)/$(ECO_NAME)_final_parasitics/layout/final.odb SDC_FILES="$(ECO_SDC_FILES)" LIB_FILES="$$libs" \
	        SPEF=$(PAIR_WORK)/$(ECO_NAME)_final_parasitics/parasitics/$$corner.spef \
	        SIGNOFF_MODE=$$mode CORNER=$$corner REPORT=$(ECO_REPORTS)/signal_quality.rpt \
	        $(OPENROAD) flow/eco/signal_quality_timing.tcl > $(ECO_RUN_LOGS)/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -3 $(ECO_RUN_LOGS)/timing_$${mode}_$$corner.log; failed=1; }; \
	    done; \
	done; \
	cat $(ECO_REPORTS)/signal_quality.rpt; \
	exit $$failed

-include flow/eco/release.mk
