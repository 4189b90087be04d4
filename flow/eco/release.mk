# Release 1.1 views and top. The partition's views from the ECO'd database
# go to the ECO's own folder, so that release 1.0's top build keeps reading
# 1.0's views and is not rebuilt. The top of release 1.1 is release 1.0's
# routed top, kept as it is, with the ECO'd partition's GDS merged in.

ECO_LOGS := $(PAIR_WORK)/logs/ihp-sg13g2/rx_pair/$(ECO_NAME)
ECO_LEF := $(ECO_RESULTS)/rx_pair.lef
eco_view = LAYOUT_DB=$(ECO_RESULTS)/6_final.odb \
	    SDC_FILE=constraints/rx_pair.sdc \
	    LIB_FILES="$(call pair_setting,$(2)_LIB_FILES)" \
	    PLATFORM_DIR="$(call pair_setting,PLATFORM_DIR)" \
	    SPEF=$(ECO_RESULTS)/6_final.spef \
	    VIEW=$(ECO_RESULTS)/rx_pair_$(1).lib $(3) \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$(1).log

.PHONY: rx_pair-eco-views rx_pair-eco-views-run viterbo_rx-signal-quality viterbo_rx-signal-quality-run
rx_pair-eco-views: rx_pair-signal-quality
	$(STAGE) $(PAIR_WORK)/$(ECO_NAME)_views.sha256 $(ECO_LEF) \
	    $(PAIR_WORK)/$(ECO_NAME).sha256 flow/scripts/views.tcl constraints/rx_pair.sdc -- \
	    $(MAKE) --no-print-directory rx_pair-eco-views-run

# one corner a session, as for release 1.0's views
rx_pair-eco-views-run:
	mkdir -p $(ECO_LOGS)
	$(call eco_view,slow,SLOW)
	$(call eco_view,typ,TYP)
	$(call eco_view,fast,FAST,ABSTRACT=$(ECO_LEF))

TOP_SIGNAL_QUALITY := $(TOP_WORK)/results/ihp-sg13g2/viterbo_rx/$(ECO_NAME)
viterbo_rx-signal-quality: viterbo_rx-eco rx_pair-eco-views
	$(STAGE) $(TOP_WORK)/$(ECO_NAME).sha256 $(TOP_SIGNAL_QUALITY)/6_final.gds \
	    $(TOP_WORK)/eco.sha256 $(PAIR_WORK)/$(ECO_NAME)_views.sha256 -- \
	    $(MAKE) --no-print-directory viterbo_rx-signal-quality-run

# release 1.0's routed top as it is, streamed again with the new partition GDS
viterbo_rx-signal-quality-run:
	rm -rf $(TOP_SIGNAL_QUALITY)
	mkdir -p $(TOP_SIGNAL_QUALITY) $(TOP_WORK)/logs/ihp-sg13g2/viterbo_rx/$(ECO_NAME) \
	    $(TOP_WORK)/reports/ihp-sg13g2/viterbo_rx/$(ECO_NAME)
	cp $(addprefix $(TOP_ECO)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_SIGNAL_QUALITY)/
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_NAME) RX_PAIR_GDS=$(CURDIR)/$(ECO_RESULTS)/6_final.gds do-gds
