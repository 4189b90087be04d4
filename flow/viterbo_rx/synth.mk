# viterbo_rx views, corners and synthesis

# Partition views
# The abstract and one timing view per corner come from the partition's
# placed database. The Makefile passes their folder.
RX_PAIR_VIEWS ?= $(PROJECT_DIR)/build/rx_pair/results/ihp-sg13g2/rx_pair/base
RX_PAIR_LEF = $(RX_PAIR_VIEWS)/rx_pair.lef
RX_PAIR_LIB = $(RX_PAIR_VIEWS)/rx_pair_$(1).lib

# The top links the partition as a hard macro, so even its synthesis needs
# these views.
$(foreach view,$(RX_PAIR_LEF) $(foreach corner,slow typ fast,$(call RX_PAIR_LIB,$(corner))),\
  $(if $(wildcard $(view)),,$(error viterbo_rx: partition view $(view) is missing)))

# Delay-line memories
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(RX_PAIR_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
                        $(call RX_PAIR_LIB,slow)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib \
                        $(call RX_PAIR_LIB,fast)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib \
                       $(call RX_PAIR_LIB,typ)

# Synthesis
# The top's own paths are long wires between registers, so ABC maps against
# the slow corner where they bind. The partition stays a black box of its
# RTL, because its Liberty cell lacks the RTL's parameter.
TOP_RTL ?= rtl
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/$(TOP_RTL)/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/$(TOP_RTL)/pair/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/$(TOP_RTL)/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rx_pair
export LIB_FILES = $(filter-out $(call RX_PAIR_LIB,slow),$(SLOW_LIB_FILES))
TOP_SDC ?= constraints/viterbo_rx.sdc
export SDC_FILE = $(PROJECT_DIR)/$(TOP_SDC)
export TOP_BASE_SDC = $(PROJECT_DIR)/constraints/viterbo_rx.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth.tcl
