PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = keitele_tlc
export PLATFORM = ihp-sg13g2

# sources
export SYNTH_HDL_FRONTEND = slang
# design.json holds the file list in dependency order
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/keitele_tlc.sdc
# the layout is built at the 125 MHz grade and signed off at both
export CORE_PERIOD_NS ?= 8.0

# macros
# The kit's SRAM Liberty is used because the flow's copies give DOUT's
# max_capacitance in farads under a picofarad unit.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACRO_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(macro).gds)

# corners
export CORNERS = slow fast

# synthesis
# Mapping uses the slow corner, the one that sign-off times setup at.
# ABC_AREA = 1 selects the flow's delay-driven mapping script (map -B 0.9
# with sizing). The restructuring script that ABC_AREA = 0 selects gave
# 82,172 cells and 0.97 mm2 against 44,853 cells and 0.57 mm2 here. The
# buffers that ABC adds are removed at the floorplan.
export LIB_FILES = $(SLOW_LIB_FILES)
# Registers are marked keep once read, so that equal registers in different
# units are not merged (flow/scripts/synth_keep.tcl gives the reason).
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_keep.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export SKIP_REPORT_METRICS = 1

# floorplan onwards, read by the flow's own stages
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
