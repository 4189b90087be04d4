# Hand-off views of both levels, each read back once (make handoff)

# Inputs
# The signed-off layouts and each level's sign-off run folder, which holds
# the final netlist (layout/final.v) and the extracted parasitics
# (parasitics/CORNER.spef). HANDOFF_BUILD moves all of them at once, for
# example to an archived build.
HANDOFF_BUILD ?= build
HANDOFF_PAIR_GDS ?= $(HANDOFF_BUILD)/rx_pair/results/ihp-sg13g2/rx_pair/eco3/6_final.gds
HANDOFF_PAIR_VIEWS ?= $(HANDOFF_BUILD)/rx_pair/results/ihp-sg13g2/rx_pair/base
HANDOFF_PAIR_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/rx_pair
HANDOFF_TOP_DB ?= $(HANDOFF_BUILD)/viterbo_rx/results/ihp-sg13g2/viterbo_rx/eco/6_final.odb
HANDOFF_TOP_GDS ?= $(HANDOFF_BUILD)/viterbo_rx/results/ihp-sg13g2/viterbo_rx/eco/6_final.gds
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/viterbo_rx

# The constraints that the layouts were signed off with: each level's
# sign-off configuration names them by mode, in the order read, and
# HANDOFF_CONSTRAINTS is the folder that stands for constraints/. Both
# configurations must be given, as the release's make signoff does.
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_PAIR_CONFIG ?=
HANDOFF_TOP_CONFIG ?=

HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_PAIR := $(HANDOFF_OUT)/rx_pair
HANDOFF_TOP := $(HANDOFF_OUT)/viterbo_rx
HANDOFF_OPENROAD := openroad -exit -no_splash -threads $(HANDOFF_THREADS)

# Sign-off's corners, by the names of its parasitics
HANDOFF_SLOW := slow_1p08V_125C
HANDOFF_TYP := typ_1p20V_25C
HANDOFF_FAST := fast_1p32V_m40C

HANDOFF_INPUTS := $(HANDOFF_PAIR_GDS) $(HANDOFF_PAIR_VIEWS)/rx_pair.lef \
    $(HANDOFF_PAIR_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json \
    $(foreach corner,slow typ fast,$(HANDOFF_PAIR_VIEWS)/rx_pair_$(corner).lib) \
    $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) \
    $(foreach level,$(HANDOFF_PAIR_SIGNOFF) $(HANDOFF_TOP_SIGNOFF),$(level)/layout/final.v \
        $(foreach corner,$(HANDOFF_SLOW) $(HANDOFF_TYP) $(HANDOFF_FAST),$(level)/parasitics/$(corner).spef))

# Kit files as the partition's flow sets them, looked up only for these
# targets
ifneq ($(filter handoff handoff-%,$(MAKECMDGOALS)),)
handoff_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/rx_pair/config.mk WORK_HOME=$(CURDIR)/$(HANDOFF_OUT)/flow \
    print-$(1) | sed -n 's/^$(1): //p')
HANDOFF_PLATFORM_DIR := $(call handoff_setting,PLATFORM_DIR)
HANDOFF_KIT_LEFS := $(call handoff_setting,TECH_LEF) $(call handoff_setting,SC_LEF) \
    $(call handoff_setting,ADDITIONAL_LEFS)
HANDOFF_KIT_GDS := $(call handoff_setting,GDS_FILES)
HANDOFF_SLOW_KIT := $(call handoff_setting,SLOW_LIB_FILES)
HANDOFF_TYP_KIT := $(call handoff_setting,TYP_LIB_FILES)
HANDOFF_FAST_KIT := $(call handoff_setting,FAST_LIB_FILES)
# SDC files by level, and by level and mode, as sign-off read them
handoff_config_sdc = $(if $(1),$(shell python3 flow/handoff/mode_sdc.py $(1) $(2)))
HANDOFF_PAIR_SDC := $(call handoff_config_sdc,$(HANDOFF_PAIR_CONFIG))
HANDOFF_TOP_SDC := $(call handoff_config_sdc,$(HANDOFF_TOP_CONFIG))
endif
handoff_sdc_path = $(patsubst constraints/%,$(HANDOFF_CONSTRAINTS)/%,$(1))

.PHONY: handoff handoff-inputs handoff-copy handoff-gds handoff-views handoff-sdc handoff-check \
        handoff-manifest handoff-demo

handoff: handoff-manifest

# Every input must be the file that its level's sign-off run recorded, by
# sha256, under its name there.
handoff_recorded = $(patsubst $(HANDOFF_BUILD)/%,build/%,$(1))=$(1)

handoff-inputs:
	@test -n "$(HANDOFF_PAIR_CONFIG)" -a -n "$(HANDOFF_TOP_CONFIG)" || \
	    { echo "FAIL handoff: HANDOFF_PAIR_CONFIG and HANDOFF_TOP_CONFIG must name the sign-off configurations"; exit 1; }
	@test -n "$(HANDOFF_PAIR_SDC)" -a -n "$(HANDOFF_TOP_SDC)" || \
	    { echo "FAIL handoff: no SDC files in $(HANDOFF_PAIR_CONFIG) or $(HANDOFF_TOP_CONFIG)"; exit 1; }
	@for file in $(HANDOFF_INPUTS) $(call handoff_sdc_path,$(HANDOFF_PAIR_SDC) $(HANDOFF_TOP_SDC)); do \
	    test -s $$file || { echo "FAIL handoff: missing input $$file"; exit 1; }; \
	done
	@test -n "$(HANDOFF_SLOW_KIT)" || { echo "FAIL handoff: no kit Liberty from the partition's flow"; exit 1; }
	python3 flow/handoff/signed_off.py --report $(HANDOFF_PAIR_SIGNOFF)/report.json \
	    --file $(call handoff_recorded,$(HANDOFF_PAIR_GDS)) \
	    $(foreach file,$(HANDOFF_PAIR_SDC),--file $(file)=$(call handoff_sdc_path,$(file)))
	python3 flow/handoff/signed_off.py --report $(HANDOFF_TOP_SIGNOFF)/report.json \
	    $(foreach file,$(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_PAIR_GDS) $(HANDOFF_PAIR_VIEWS)/rx_pair.lef \
	        $(foreach corner,slow typ fast,$(HANDOFF_PAIR_VIEWS)/rx_pair_$(corner).lib),--file $(call handoff_recorded,$(file))) \
	    $(foreach file,$(HANDOFF_TOP_SDC),--file $(file)=$(call handoff_sdc_path,$(file)))

# Partition views and both levels' netlists and parasitics, as signed off.
# The partition's abstract and Liberty are the ones that the top was built
# and signed off on.
handoff-copy: handoff-inputs
	rm -rf $(HANDOFF_PAIR) $(HANDOFF_TOP) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_PAIR) $(HANDOFF_TOP) $(HANDOFF_LOGS)
	cp $(HANDOFF_PAIR_GDS) $(HANDOFF_PAIR)/rx_pair.gds
	cp $(HANDOFF_PAIR_VIEWS)/rx_pair.lef $(HANDOFF_PAIR)/rx_pair.lef
	for corner in slow typ fast; do \
	    cp $(HANDOFF_PAIR_VIEWS)/rx_pair_$$corner.lib $(HANDOFF_PAIR)/rx_pair_$$corner.lib || exit 1; \
	done
	cp $(HANDOFF_PAIR_SIGNOFF)/layout/final.v $(HANDOFF_PAIR)/rx_pair.v
	cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP)/viterbo_rx.v
	cp $(HANDOFF_PAIR_SIGNOFF)/parasitics/$(HANDOFF_SLOW).spef $(HANDOFF_PAIR)/rx_pair_slow.spef
	cp $(HANDOFF_PAIR_SIGNOFF)/parasitics/$(HANDOFF_TYP).spef $(HANDOFF_PAIR)/rx_pair_typ.spef
	cp $(HANDOFF_PAIR_SIGNOFF)/parasitics/$(HANDOFF_FAST).spef $(HANDOFF_PAIR)/rx_pair_fast.spef
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_SLOW).spef $(HANDOFF_TOP)/viterbo_rx_slow.spef
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_TYP).spef $(HANDOFF_TOP)/viterbo_rx_typ.spef
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_FAST).spef $(HANDOFF_TOP)/viterbo_rx_fast.spef

# Top GDS with the partition's and the kit's cells, each once
handoff-gds: handoff-copy
	$(PYTHON_EXE) flow/handoff/merge_gds.py --top viterbo_rx --flow-gds $(HANDOFF_TOP_GDS) \
	    --source $(HANDOFF_PAIR_GDS) $(addprefix --source ,$(HANDOFF_KIT_GDS)) \
	    --out $(HANDOFF_TOP)/viterbo_rx.gds 2>&1 | tee $(HANDOFF_LOGS)/merge_gds.log

# Top Liberty, one corner for each run of OpenROAD as for the partition (see
# rx_pair-views), on sign-off's parasitics of that corner, and the top's
# abstract with the fast one
handoff_top_view = LAYOUT_DB=$(HANDOFF_TOP_DB) SDC_FILE=$(HANDOFF_CONSTRAINTS)/viterbo_rx.sdc \
	    LIB_FILES="$(HANDOFF_$(2)_KIT) $(HANDOFF_PAIR)/rx_pair_$(1).lib" \
	    PLATFORM_DIR=$(HANDOFF_PLATFORM_DIR) \
	    SPEF=$(HANDOFF_TOP)/viterbo_rx_$(1).spef \
	    VIEW=$(HANDOFF_TOP)/viterbo_rx_$(1).lib $(3) \
	    $(HANDOFF_OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_$(1).log

handoff-views: handoff-copy
	$(call handoff_top_view,slow,SLOW)
	$(call handoff_top_view,typ,TYP)
	$(call handoff_top_view,fast,FAST,ABSTRACT=$(HANDOFF_TOP)/viterbo_rx.lef)

# One SDC per level and mode, written with all three corners loaded from
# the files that the level's sign-off read in that mode, in its order. The
# source files need the signoff command, SIGNOFF_MODE and a loaded layout,
# while the written ones are plain SDC.
handoff_sdc = DESIGN=$(1) NETLIST=$(2)/$(1).v SIGNOFF_MODE=$(3) \
	    SDC_FILES="$$(python3 flow/handoff/mode_sdc.py $(6) $(3) | sed 's|\<constraints/|$(HANDOFF_CONSTRAINTS)/|g')" \
	    LEF_FILES="$(HANDOFF_KIT_LEFS) $(4)" \
	    SLOW_LIB_FILES="$(HANDOFF_SLOW_KIT) $(subst CORNER,slow,$(5))" \
	    TYP_LIB_FILES="$(HANDOFF_TYP_KIT) $(subst CORNER,typ,$(5))" \
	    FAST_LIB_FILES="$(HANDOFF_FAST_KIT) $(subst CORNER,fast,$(5))" \
	    SLOW_SPEF=$(2)/$(1)_slow.spef TYP_SPEF=$(2)/$(1)_typ.spef FAST_SPEF=$(2)/$(1)_fast.spef \
	    SDC_OUT=$(2)/$(1)_$(3).sdc SLACK_OUT=$(HANDOFF_LOGS)/$(1)_$(3).slack \
	    $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_$(1)_$(3).log

handoff-sdc: handoff-copy
	for mode in func shift; do \
	    $(call handoff_sdc,rx_pair,$(HANDOFF_PAIR),$$mode,,,$(HANDOFF_PAIR_CONFIG)) || exit 1; \
	    $(call handoff_sdc,viterbo_rx,$(HANDOFF_TOP),$$mode,$(HANDOFF_PAIR)/rx_pair.lef,$(HANDOFF_PAIR)/rx_pair_CORNER.lib,$(HANDOFF_TOP_CONFIG)) || exit 1; \
	done

# Read-back of every view (flow/handoff/check.sh)
handoff_check = KIT_LEFS="$(HANDOFF_KIT_LEFS)" SLOW_KIT="$(HANDOFF_SLOW_KIT)" TYP_KIT="$(HANDOFF_TYP_KIT)" \
	    FAST_KIT="$(HANDOFF_FAST_KIT)" SLACK_DIR=$(HANDOFF_LOGS) THREADS=$(HANDOFF_THREADS) \
	    flow/handoff/check.sh $(1)

handoff-check: handoff-gds handoff-views handoff-sdc
	$(call handoff_check,$(HANDOFF_OUT))

# Manifest of every handed-off file, checked once written
handoff-manifest: handoff-check
	cd $(HANDOFF_OUT) && find rx_pair viterbo_rx -type f | sort | xargs sha256sum > manifest.sha256
	cd $(HANDOFF_OUT) && sha256sum --check --quiet manifest.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_OUT)/manifest.sha256) files in $(HANDOFF_OUT), manifest.sha256"

# The read-back must fail on a truncated Liberty view and on a missing SPEF,
# and the input check on a partition view and on the partition's last SDC
# file changed after sign-off. The bad
# copies are made from the last make handoff.
HANDOFF_DEMO := $(HANDOFF_OUT)/demo
handoff-demo:
	@test -f $(HANDOFF_OUT)/manifest.sha256 || { echo "FAIL handoff-demo: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_DEMO)
	mkdir -p $(HANDOFF_DEMO)
	cp $(HANDOFF_PAIR_VIEWS)/rx_pair_slow.lib $(HANDOFF_DEMO)/rx_pair_slow.lib
	echo "/* written again */" >> $(HANDOFF_DEMO)/rx_pair_slow.lib
	! python3 flow/handoff/signed_off.py --report $(HANDOFF_TOP_SIGNOFF)/report.json \
	    --file $(patsubst $(HANDOFF_BUILD)/%,build/%,$(HANDOFF_PAIR_VIEWS))/rx_pair_slow.lib=$(HANDOFF_DEMO)/rx_pair_slow.lib \
	    > $(HANDOFF_DEMO)/signed_off.log
	grep -q "^FAIL viterbo_rx: .*rx_pair_slow.lib is not the .* that was signed off" $(HANDOFF_DEMO)/signed_off.log
	cp $(call handoff_sdc_path,$(lastword $(HANDOFF_PAIR_SDC))) $(HANDOFF_DEMO)/changed.sdc
	echo "set_input_delay 0.2 -min [all_inputs]" >> $(HANDOFF_DEMO)/changed.sdc
	! python3 flow/handoff/signed_off.py --report $(HANDOFF_PAIR_SIGNOFF)/report.json \
	    --file $(lastword $(HANDOFF_PAIR_SDC))=$(HANDOFF_DEMO)/changed.sdc >> $(HANDOFF_DEMO)/signed_off.log
	grep -q "^FAIL rx_pair: .*changed.sdc is not the $(lastword $(HANDOFF_PAIR_SDC)) that was signed off" $(HANDOFF_DEMO)/signed_off.log
	cp -rs $(abspath $(HANDOFF_PAIR) $(HANDOFF_TOP)) $(HANDOFF_DEMO)/
	rm $(HANDOFF_DEMO)/rx_pair/rx_pair_typ.lib
	head -c 40000 $(HANDOFF_PAIR)/rx_pair_typ.lib > $(HANDOFF_DEMO)/rx_pair/rx_pair_typ.lib
	rm $(HANDOFF_DEMO)/viterbo_rx/viterbo_rx_fast.spef
	! $(call handoff_check,$(HANDOFF_DEMO)) > $(HANDOFF_DEMO)/check.log 2>&1
	grep -q "^FAIL rx_pair typ .*rx_pair_typ.lib" $(HANDOFF_DEMO)/check.log
	grep -q "^FAIL viterbo_rx fast .*missing file .*viterbo_rx_fast.spef" $(HANDOFF_DEMO)/check.log
	@grep -h "^FAIL" $(HANDOFF_DEMO)/signed_off.log $(HANDOFF_DEMO)/check.log
	@echo "handoff checks failed on the changed view and SDC, the truncated Liberty and the missing SPEF, as they must"
