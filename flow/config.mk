# Bukhara-TRE synthesis settings

# design
REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = bukhara_tre
export DESIGN_NICKNAME = bukhara_tre
export PLATFORM = sky130hd
export PLATFORM_DIR ?= $(REPO_ROOT)/build/platform/sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(REPO_ROOT)/rtl/*.v))
export SDC_FILE = $(REPO_ROOT)/constraints/bukhara_tre.sdc

# SRAM macros, from the platform's run-time copies
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_TT_1p8V_25C.lib)

# Map with ABC's stock delay script and the kit's adder cells. ABC_AREA = 1
# with an empty ADDER_MAP_FILE and SYNTH_ARGS = -noabc gave 119,005 cells,
# and ABC_AREA = 1 alone 55,436, against 43,572 here, where the sign-off
# size check allows 1.5 times the planned 38,000.
export ABC_CLOCK_PERIOD_IN_PS = 11764

# keep the unit hierarchy for placement and reports
export SYNTH_HIERARCHICAL = 1

# skip the stock metrics report
export SKIP_REPORT_METRICS = 1
