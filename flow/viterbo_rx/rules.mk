# viterbo_rx top level

TOP_CONFIG := flow/viterbo_rx/config.mk
TOP_WORK ?= build/viterbo_rx
TOP_RTL ?= rtl
TOP_SDC ?= constraints/viterbo_rx.sdc
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/viterbo_rx/base

# Partition views. By default they are the partition's own, which the
# partition's flow builds first. Another folder of views (RX_PAIR_VIEWS on
# make's command line) is taken as it stands.
RX_PAIR_VIEWS ?= $(CURDIR)/$(PAIR_RESULTS)
TOP_VIEWS := $(RX_PAIR_VIEWS)/rx_pair.lef $(foreach corner,slow typ fast,$(RX_PAIR_VIEWS)/rx_pair_$(corner).lib)
TOP_VIEWS_BUILD := $(if $(filter $(CURDIR)/$(PAIR_RESULTS),$(RX_PAIR_VIEWS)),rx_pair-abstract)

TOP_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
            RX_PAIR_VIEWS=$(RX_PAIR_VIEWS)
TOP_HOOKS := flow/viterbo_rx
TOP_PLACE_FILES := $(TOP_CONFIG) flow/viterbo_rx/synth.mk $(TOP_SDC) \
                   $(addprefix $(TOP_HOOKS)/,layer_rc.tcl floorplan.tcl macro_place.tcl pins.tcl pdn.tcl regions.tcl \
                   regions_release.tcl scan_replace.tcl scan_stitch.tcl place_repair.tcl rebuffer_chains.tcl) \
                   flow/scripts/tracks.tcl flow/scripts/fastroute.tcl flow/scripts/scan_enable_tree.tcl

.PHONY: viterbo_rx-synth viterbo_rx-place viterbo_rx-cts viterbo_rx-grt viterbo_rx-route viterbo_rx-final \
        viterbo_rx-gds viterbo_rx-eco-parasitics viterbo_rx-eco viterbo_rx-eco-run viterbo_rx-utilization viterbo_rx-picture

# The partition is a hard macro of the top, so its views come first.
viterbo_rx-synth: $(TOP_VIEWS_BUILD)
	$(STAGE) $(TOP_WORK)/synth.sha256 $(TOP_RESULTS)/1_synth.odb \
	    $(TOP_RTL)/lib $(TOP_RTL)/pair $(TOP_RTL)/top flow/viterbo_rx/synth.mk flow/viterbo_rx/synth.tcl \
	    $(TOP_SDC) $(TOP_VIEWS) -- \
	    $(TOP_FLOW) clean_synth synth

# Floorplan with the scan flops, power grid and placement, with the scan
# chains after global placement and the setup repair of the placed top in the
# detailed placement step
viterbo_rx-place: viterbo_rx-synth
	$(STAGE) $(TOP_WORK)/place.sha256 $(TOP_RESULTS)/3_place.odb \
	    $(TOP_WORK)/synth.sha256 $(TOP_PLACE_FILES) $(TOP_VIEWS) -- \
	    $(TOP_FLOW) do-floorplan do-place

# core_clk trunk and taps, the register trees below them, the tap arrivals,
# and the setup and hold repair on the built tree
viterbo_rx-cts: viterbo_rx-place
	$(STAGE) $(TOP_WORK)/cts.sha256 $(TOP_RESULTS)/4_cts.odb \
	    $(TOP_WORK)/place.sha256 \
	    $(addprefix $(TOP_HOOKS)/,route.mk clock_trunk.tcl clock_balance.tcl post_cts.tcl) \
	    flow/scripts/clock_repair.tcl -- \
	    $(TOP_FLOW) do-cts

# Diodes at the partitions' outputs, global routing, repair and antenna
# repair. Congestion is judged here, before the long detailed routing.
viterbo_rx-grt: viterbo_rx-cts
	$(STAGE) $(TOP_WORK)/grt.sha256 $(TOP_RESULTS)/5_1_grt.odb \
	    $(TOP_WORK)/cts.sha256 $(TOP_HOOKS)/partition_diodes.tcl flow/scripts/fastroute.tcl -- \
	    $(TOP_FLOW) do-5_1_grt

# Detailed routing and fill cells
viterbo_rx-route: viterbo_rx-grt
	$(STAGE) $(TOP_WORK)/route.sha256 $(TOP_RESULTS)/5_route.odb \
	    $(TOP_WORK)/grt.sha256 -- \
	    $(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, extracted parasitics and report, then the merged
# GDS with the four partitions
viterbo_rx-final: viterbo_rx-route
	$(STAGE) $(TOP_WORK)/final.sha256 $(TOP_RESULTS)/6_final.odb \
	    $(TOP_WORK)/route.sha256 -- \
	    $(TOP_FLOW) do-finish
	$(MAKE) --no-print-directory viterbo_rx-gds

# The partition's GDS comes from its own routed flow unless RX_PAIR_GDS names
# another. Without it there is no merged GDS, and the rule stops.
RX_PAIR_GDS ?= $(CURDIR)/$(ABSTRACT_RESULTS)/6_final.gds
viterbo_rx-gds:
	@test -f $(RX_PAIR_GDS) || { echo "viterbo_rx-gds: no partition GDS $(RX_PAIR_GDS)" >&2; exit 1; }
	$(STAGE) $(TOP_WORK)/gds.sha256 $(TOP_RESULTS)/6_final.gds \
	    $(TOP_WORK)/final.sha256 $(RX_PAIR_GDS) -- \
	    $(TOP_FLOW) RX_PAIR_GDS=$(RX_PAIR_GDS) do-gds

# Electrical and timing ECO on the routed database (flow/eco/viterbo_rx.tcl),
# as a variant of its own, from which the final report, parasitics and
# merged GDS are written again. It works on sign-off's own extraction of the
# routed database, which reads about 12% more capacitance than the flow's.
TOP_ECO := $(TOP_WORK)/results/ihp-sg13g2/viterbo_rx/eco
TOP_ECO_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/viterbo_rx/eco
TOP_ECO_SPEF := $(TOP_WORK)/eco_parasitics/parasitics
SLOW_SPEF ?= $(TOP_ECO_SPEF)/slow_1p08V_125C.spef
FAST_SPEF ?= $(TOP_ECO_SPEF)/fast_1p32V_m40C.spef
top_setting = $$($(TOP_FLOW) print-$(1) | sed -n 's/^$(1): //p')

viterbo_rx-eco-parasitics: viterbo_rx-final
	$(STAGE) $(TOP_WORK)/eco_parasitics.sha256 $(TOP_ECO_SPEF)/slow_1p08V_125C.spef \
	    $(TOP_WORK)/final.sha256 -- \
	    signoff run signoff/viterbo_rx.toml --only parasitics -D variant=base -D work=$(TOP_WORK) -j 1 \
	    --out $(TOP_WORK)/eco_parasitics

viterbo_rx-eco: viterbo_rx-eco-parasitics
	$(STAGE) $(TOP_WORK)/eco.sha256 $(TOP_ECO)/6_final.gds \
	    $(TOP_WORK)/eco_parasitics.sha256 flow/eco/viterbo_rx.tcl $(TOP_HOOKS)/layer_rc.tcl $(SLOW_SPEF) $(FAST_SPEF) $(RX_PAIR_GDS) -- \
	    $(MAKE) --no-print-directory viterbo_rx-eco-run

viterbo_rx-eco-run:
	mkdir -p $(TOP_ECO) $(TOP_ECO_LOGS)
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb ECO_DB=$(TOP_ECO)/6_1_fill.odb \
	    SDC_FILE=$(TOP_SDC) \
	    SLOW_LIB_FILES="$(call top_setting,SLOW_LIB_FILES)" \
	    FAST_LIB_FILES="$(call top_setting,FAST_LIB_FILES)" \
	    SLOW_SPEF=$(SLOW_SPEF) FAST_SPEF=$(FAST_SPEF) \
	    PLATFORM_DIR="$(call top_setting,PLATFORM_DIR)" LAYER_PARASITICS_FILE=$(TOP_HOOKS)/layer_rc.tcl \
	    RCX_RULES="$(call top_setting,RCX_RULES)" \
	    DONT_USE_CELLS="$(call top_setting,DONT_USE_CELLS)" FILL_CELLS="$(call top_setting,FILL_CELLS)" \
	    MIN_ROUTING_LAYER="$(call top_setting,MIN_ROUTING_LAYER)" \
	    MAX_ROUTING_LAYER="$(call top_setting,MAX_ROUTING_LAYER)" \
	    FASTROUTE_TCL=flow/scripts/fastroute.tcl \
	    REPORT_DIR=$(TOP_WORK)/reports/ihp-sg13g2/viterbo_rx/eco \
	    $(OPENROAD) flow/eco/viterbo_rx.tcl 2>&1 | tee $(TOP_ECO_LOGS)/eco.log
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco RX_PAIR_GDS=$(RX_PAIR_GDS) do-6_report do-gds

# Utilization of the strip, standard cells and memories over the rows' area
TOP_UTILIZATION_DB ?= $(TOP_RESULTS)/3_place.odb
viterbo_rx-utilization: viterbo_rx-place
	LAYOUT_DB=$(TOP_UTILIZATION_DB) $(OPENROAD) flow/viterbo_rx/strip_utilization.tcl

# Partition row, channels, delay-line memories and port edges of the top
TOP_FLOORPLAN_DB ?= $(TOP_RESULTS)/3_place.odb
.PHONY: viterbo_rx-floorplan-check viterbo_rx-check-demo
viterbo_rx-floorplan-check: viterbo_rx-place
	LAYOUT_DB=$(TOP_FLOORPLAN_DB) $(OPENROAD) tests/flow/top_floorplan_check.tcl

# The check must fail on pair A east of pair B, on a PCS port moved to the
# west edge and on a delay-line memory turned back to R0. The same items must
# pass on the database that the faults are made from, whose own verdict is
# the rule above's.
TOP_DEMO_WORK := $(TOP_WORK)/check-demo
top_floorplan_fault = LAYOUT_DB=$(TOP_FLOORPLAN_DB) BAD_CASE=$(1) BAD_DB=$(TOP_DEMO_WORK)/$(1).odb \
	$(OPENROAD) tests/flow/top_floorplan_bad.tcl > $(TOP_DEMO_WORK)/$(1)_copy.log && \
	! LAYOUT_DB=$(TOP_DEMO_WORK)/$(1).odb $(OPENROAD) tests/flow/top_floorplan_check.tcl > $(TOP_DEMO_WORK)/$(1).log

viterbo_rx-check-demo: viterbo_rx-place
	mkdir -p $(TOP_DEMO_WORK)
	-LAYOUT_DB=$(TOP_FLOORPLAN_DB) $(OPENROAD) tests/flow/top_floorplan_check.tcl > $(TOP_DEMO_WORK)/source.log
	grep -q "^PASS partition order west to east is u_pair_a u_pair_b u_pair_c u_pair_d" $(TOP_DEMO_WORK)/source.log
	grep -q "^PASS [0-9]* ports on the east edge" $(TOP_DEMO_WORK)/source.log
	test "$$(grep -c '^PASS .* is MX with its [0-9]* signal pins on its north edge' $(TOP_DEMO_WORK)/source.log)" -eq 2
	$(call top_floorplan_fault,order)
	grep -q "^FAIL partition order west to east is u_pair_b u_pair_a u_pair_c u_pair_d" $(TOP_DEMO_WORK)/order.log
	$(call top_floorplan_fault,port)
	grep -q "^FAIL 1 of [0-9]* east ports off the east edge: pcs_rx_valid (west)" $(TOP_DEMO_WORK)/port.log
	$(call top_floorplan_fault,memory)
	grep -q "^FAIL .* is R0 with [0-9]* of [0-9]* signal pins off its north edge" $(TOP_DEMO_WORK)/memory.log
	@echo "top floorplan check failed on all three bad copies, as it must"

# Picture of the placed top. The GUI's exit status is always 0, so the file
# itself is checked.
PICTURE_DB ?= $(TOP_RESULTS)/3_place.odb
viterbo_rx-picture: viterbo_rx-place
	rm -f $(TOP_WORK)/viterbo_rx.png
	LAYOUT_DB=$(PICTURE_DB) PICTURE=$(TOP_WORK)/viterbo_rx.png \
	    xvfb-run -a openroad -gui -no_init -no_splash flow/viterbo_rx/picture.tcl
	test -s $(TOP_WORK)/viterbo_rx.png

# Pictures of the final layouts, drawn from their GDS by KLayout. The rules
# build nothing first, so a missing GDS fails them.
PICTURES := build/pictures
PICTURE_TOP_GDS ?= $(TOP_ECO)/6_final.gds
PICTURE_PAIR_GDS ?= $(PAIR_ECO)/6_final.gds
PICTURE_SRAM_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
PICTURE := $(PYTHON_EXE) flow/scripts/picture_gds.py

.PHONY: viterbo_rx-gds-picture rx_pair-picture pictures-demo
viterbo_rx-gds-picture:
	mkdir -p $(PICTURES)
	$(PICTURE) $(PICTURE_TOP_GDS) $(PICTURES)/viterbo_rx.png \
	    --merge $(PICTURE_PAIR_GDS) --merge $(PICTURE_SRAM_GDS)

rx_pair-picture:
	mkdir -p $(PICTURES)
	$(PICTURE) $(PICTURE_PAIR_GDS) $(PICTURES)/rx_pair.png --merge $(PICTURE_SRAM_GDS) \
	    --layers rows --pins --width 1100
	$(PICTURE) $(PICTURE_PAIR_GDS) $(PICTURES)/rx_pair_pins.png --merge $(PICTURE_SRAM_GDS) \
	    --layers rows --south-pins --width 2000

# The top with its partition emptied must fail, and pass again once the
# partition's GDS is merged back in.
pictures-demo:
	mkdir -p $(PICTURES)/demo
	! $(PICTURE) $(PICTURE_TOP_GDS) $(PICTURES)/demo/empty.png --fault empty-macro \
	    > $(PICTURES)/demo/empty.log 2>&1
	grep -q "^FAIL .* holds no layout for rx_pair$$" $(PICTURES)/demo/empty.log
	$(PICTURE) $(PICTURE_TOP_GDS) $(PICTURES)/demo/merged.png --fault empty-macro \
	    --merge $(PICTURE_PAIR_GDS) --merge $(PICTURE_SRAM_GDS)
	@echo "picture check failed on the emptied partition, as it must"
