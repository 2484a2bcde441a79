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

# Map with ABC's stock delay script and no adder map. The kit's adder map
# gives ripple chains of fa_1 cells at 1.1 ns a bit at the slow corner: with
# it the design had 43,732 cells but a Farrow multiply-add 9.4 ns over the
# period before placement, and here 67,492 cells and 1.3 ns over. ABC_AREA
# = 1 as well gave 85,703 cells, and with SYNTH_ARGS = -noabc 119,005.
export ABC_CLOCK_PERIOD_IN_PS = 11764
export ADDER_MAP_FILE =

# keep the unit hierarchy for placement and reports
export SYNTH_HIERARCHICAL = 1

# skip the stock metrics report
export SKIP_REPORT_METRICS = 1
