# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_DB ?= build/flow/final.odb
HANDOFF_GDS ?= build/flow/final.gds
HANDOFF_SPEF_DIR ?= build/signoff/bukhara_tre/parasitics
HANDOFF_PLATFORM ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),$(CURDIR)/build/platform/sky130hd)
HANDOFF_THREADS ?= 2
HANDOFF_LIBERTY_CORNERS ?= ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
HANDOFF_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
HANDOFF_CHECK_OUT ?= build/checks/liberty
HANDOFF_OPENROAD = PLATFORM_DIR=$(HANDOFF_PLATFORM) HANDOFF_DB=$(abspath $(HANDOFF_DB)) \
    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_SESSION_INPUTS := scripts/corner_session.tcl constraints/bukhara_tre.sdc

HANDOFF_VIEWS := gds/bukhara_tre.gds lef/bukhara_tre.lef verilog/bukhara_tre.v verilog/bukhara_tre.pg.v \
    $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),lib/bukhara_tre_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),spef/bukhara_tre_$(corner).spef) \
    sdc/bukhara_tre.sdc sdc/bukhara_tre_func.sdc sdc/bukhara_tre_shift.sdc \
    $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)_$(corner).rpt))

.PHONY: handoff check_liberty

# Run one session with its log, print its progress lines and time, remove
# its views if it fails, and pass on its exit status.
handoff_session = mkdir -p $(HANDOFF_DIR)/logs; start=$$(date +%s); \
    $(1) > $(HANDOFF_DIR)/logs/$(2).log 2>&1; status=$$?; \
    grep -E '^(handoff_[a-z]+: |\[ERROR|Error)' $(HANDOFF_DIR)/logs/$(2).log; \
    echo "handoff: $(2) took $$(( $$(date +%s) - start )) s, exit $$status"; \
    [ $$status -eq 0 ] || rm -f $(3); exit $$status

# build every view of the final database
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@echo "handoff: views of $(HANDOFF_DB) in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS)

# copy the merged GDS
$(HANDOFF_DIR)/gds/bukhara_tre.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# write the abstract LEF
$(HANDOFF_DIR)/lef/bukhara_tre.lef: $(HANDOFF_DB) scripts/handoff_lef.tcl
	@$(call handoff_session,HANDOFF_LEF=$(abspath $@) $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl,lef,$@)

# write the netlists, without and with supply pins
$(HANDOFF_DIR)/verilog/bukhara_tre.v $(HANDOFF_DIR)/verilog/bukhara_tre.pg.v &: $(HANDOFF_DB) scripts/handoff_netlist.tcl
	@$(call handoff_session,HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/verilog/bukhara_tre.v) \
	    HANDOFF_POWER_NETLIST=$(abspath $(HANDOFF_DIR)/verilog/bukhara_tre.pg.v) \
	    $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl,netlist,$(HANDOFF_DIR)/verilog/bukhara_tre.v $(HANDOFF_DIR)/verilog/bukhara_tre.pg.v)

# write the timing model of one corner in func mode
$(HANDOFF_DIR)/lib/bukhara_tre_%.lib: $(HANDOFF_SPEF_DIR)/%.spef $(HANDOFF_DB) scripts/handoff_liberty.tcl $(HANDOFF_SESSION_INPUTS)
	@$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SPEF=$(abspath $<) \
	    HANDOFF_LIBERTY=$(abspath $@) $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl,liberty_$*,$@)

# copy sign-off's parasitics of one corner
$(HANDOFF_DIR)/spef/bukhara_tre_%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# copy the common constraints and each mode's file
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# report the extracted timing of one corner in each mode
$(HANDOFF_DIR)/timing/func_%.rpt: $(HANDOFF_SPEF_DIR)/%.spef $(HANDOFF_DB) scripts/handoff_timing.tcl $(HANDOFF_SESSION_INPUTS)
	@$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SPEF=$(abspath $<) \
	    HANDOFF_REPORT=$(abspath $@) $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl,timing_func_$*,$@)
$(HANDOFF_DIR)/timing/shift_%.rpt: $(HANDOFF_SPEF_DIR)/%.spef $(HANDOFF_DB) scripts/handoff_timing.tcl $(HANDOFF_SESSION_INPUTS)
	@$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_SPEF=$(abspath $<) \
	    HANDOFF_REPORT=$(abspath $@) $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl,timing_shift_$*,$@)

# compare each boundary arc of the slow, fast and typical models with flat timing
check_liberty: $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(HANDOFF_DIR)/lib/bukhara_tre_$(corner).lib)
	PLATFORM_DIR=$(HANDOFF_PLATFORM) LIBERTY_DB=$(abspath $(HANDOFF_DB)) LIBERTY_SPEF_DIR=$(abspath $(HANDOFF_SPEF_DIR)) \
	    LIBERTY_MODEL_DIR=$(abspath $(HANDOFF_DIR)/lib) LIBERTY_CORNERS="$(HANDOFF_LIBERTY_CORNERS)" \
	    LIBERTY_OUT=$(abspath $(HANDOFF_CHECK_OUT)) CHECK_JOBS=2 \
	    openroad -no_init -no_splash -exit -threads 1 scripts/check_liberty.tcl
