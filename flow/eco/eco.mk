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
# the ECO's equivalence proof and the source of its new cells
rx_pair-eco-synth: eco-tree
	$(STAGE) $(PAIR_WORK)/$(ECO_NAME)_synth.sha256 $(ECO_RESULTS)/1_2_yosys.v \
	    build/eco/$(ECO_NAME).sha256 flow/rx_pair/synth.mk constraints/rx_pair.sdc -- \
	    $(PAIR_FLOW) FLOW_VARIANT=$(ECO_NAME) VERILOG_FILES="$(ECO_VERILOG)" clean_synth synth

-include flow/eco/release.mk
