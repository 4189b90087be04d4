# Strict antenna check on a merged GDS (make antenna-strict ANTENNA_GDS=...)

# Release 1.0's routed top by default. For release 1.1, give the merged GDS
# under signal_quality and the partition's database of that variant.
ANTENNA_GDS ?= build/viterbo_rx/results/ihp-sg13g2/viterbo_rx/eco/6_final.gds
ANTENNA_TOP_ODB ?= $(dir $(ANTENNA_GDS))6_final.odb
ANTENNA_PARTITION_ODB ?= build/rx_pair/results/ihp-sg13g2/rx_pair/eco3/6_final.odb
ANTENNA_THREADS ?= 2
ANTENNA_OUT := build/drc/antenna_strict
antenna_run = ANTENNA_THREADS=$(ANTENNA_THREADS) ANTENNA_TOP_ODB=$(ANTENNA_TOP_ODB) \
	ANTENNA_PARTITION_ODB=$(ANTENNA_PARTITION_ODB) tests/drc/antenna_strict.sh

.PHONY: antenna-strict antenna-strict-demo
antenna-strict:
	ANTENNA_OUT=$(ANTENNA_OUT) $(antenna_run) $(ANTENNA_GDS)

# The check must fail on two gates in a placed block, each with a long Metal2
# strip on its pin in the parent, one without a diode and one whose diode
# only Metal3 joins, and must name both. The kit's own reading finds only
# the first.
ANTENNA_DEMO := $(ANTENNA_OUT)/demo
antenna-strict-demo:
	mkdir -p $(ANTENNA_DEMO)
	$(PYTHON_EXE) tests/drc/antenna_strict.py bad-layout $(ANTENNA_DEMO)/bad.gds
	! ANTENNA_OUT=$(ANTENNA_DEMO) ANTENNA_THREADS=$(ANTENNA_THREADS) ANTENNA_TOP_ODB= ANTENNA_PARTITION_ODB= \
	    tests/drc/antenna_strict.sh $(ANTENNA_DEMO)/bad.gds > $(ANTENNA_DEMO)/check.log
	grep -q "^FAIL Ant.b_Metal2  ratio 466.8 (limit 200)  at (0.500, 0.250)" $(ANTENNA_DEMO)/check.log
	grep -q "^FAIL Ant.b_Metal2  ratio 466.8 (limit 200)  at (20.500, 0.250)" $(ANTENNA_DEMO)/check.log
	grep -q "^FAIL 12 markers beyond what may stand" $(ANTENNA_DEMO)/check.log
	@echo "strict antenna check failed on the bad layout, as it must"
