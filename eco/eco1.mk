# ECO 1: estimate hold, a metal-only change on the base's final database

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_LOGS := $(ECO1_DIR)/logs
ECO1_REPORTS := $(CURDIR)/$(ECO1_DIR)/reports
ECO1_ORFS := $(CURDIR)/$(ECO1_DIR)/orfs
ECO1_SPARE_GATES := nand2_1 nor2_1 nor4_1 a21oi_1 o21ai_1 a22oi_1 o22ai_1 mux2_1 xor2_1 xnor2_1 \
    inv_2 inv_4 buf_2 buf_4 buf_8
ECO1_ENV = FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
    SDC_FILE=$(CURDIR)/constraints/bukhara_tre.sdc REPORTS_DIR=$(ECO1_REPORTS)

.PHONY: eco1_source eco1 eco1_cones eco1_dirs

eco1_dirs:
	@mkdir -p $(ECO1_STAMPS) $(ECO1_LOGS) $(ECO1_REPORTS)

# the patched copy, its cases and its design description
eco1_source: | eco1_dirs
	bash scripts/eco1_source.sh

# stamps of each ECO stage's own inputs
$(ECO1_STAMPS)/synth: eco1_source FORCE | eco1_dirs
	@scripts/stamp.sh $@ flow/config.mk $$(ls $(ECO1_SRC)/rtl/*.v)
$(ECO1_STAMPS)/map: FORCE | eco1_dirs
	@scripts/stamp.sh $@ eco/eco1_patch.v scripts/spare_liberty.py flow/spare_plan.tcl
$(ECO1_STAMPS)/bind: FORCE | eco1_dirs
	@scripts/stamp.sh $@ scripts/eco_bind.py eco/eco1_points.py
$(ECO1_STAMPS)/route: FORCE | eco1_dirs
	@scripts/stamp.sh $@ eco/eco1_finish.sh eco/eco1_route.tcl eco/eco1_antenna.tcl $(SESSION_INPUTS)

# synthesize the patched RTL with the base's settings
$(ECO1_DIR)/1_synth.v: $(ECO1_STAMPS)/synth $(PLATFORM_DIR)/config.mk
	set -o pipefail; env -u MAKEFLAGS -u MFLAGS $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(ECO1_ORFS) PLATFORM_DIR=$(PLATFORM_DIR) VERILOG_FILES="$$(ls $(CURDIR)/$(ECO1_SRC)/rtl/*.v | tr '\n' ' ')" \
	    do-yosys-canonicalize do-yosys > $(ECO1_LOGS)/1_synth.log 2>&1
	cp $(ECO1_ORFS)/results/sky130hd/bukhara_tre/base/1_2_yosys.v $@

# list the changed cones against the base's synthesized netlist
eco1_cones: $(ECO1_REPORTS)/changed_cones.txt
$(ECO1_REPORTS)/changed_cones.txt: $(ECO1_DIR)/1_synth.v $(FLOW_DIR)/1_synth.v scripts/eco_cones.py eco/eco1_cones.txt
	python3 scripts/eco_cones.py $(FLOW_DIR)/1_synth.v $(ECO1_DIR)/1_synth.v $@.new eco/eco1_cones.txt
	mv $@.new $@

# map the patch logic onto the spare types alone
$(ECO1_DIR)/patch_mapped.v: $(ECO1_STAMPS)/map $(PLATFORM_DIR)/config.mk
	python3 scripts/spare_liberty.py $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO1_DIR)/spare_gates.lib \
	    $(addprefix sky130_fd_sc_hd__,$(ECO1_SPARE_GATES))
	printf '%s\n' "read_liberty -lib $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
	    "read_verilog eco/eco1_patch.v" "hierarchy -top eco1_patch" "proc" "opt -full" "techmap" "opt -full" \
	    "abc -liberty $(ECO1_DIR)/spare_gates.lib -script +strash;dch,-f;map,-a;topo" "opt_clean" \
	    "tee -o $(ECO1_REPORTS)/patch_cells.txt stat" "write_verilog -noattr $@" > $(ECO1_DIR)/map.ys
	TMPDIR=/tmp yosys -q -s $(ECO1_DIR)/map.ys > $(ECO1_LOGS)/map.log 2>&1 || (tail -n 20 $(ECO1_LOGS)/map.log; exit 1)
	grep -E 'cells|sky130' $(ECO1_REPORTS)/patch_cells.txt

# bind the patch to spares on the base's final database, with the guides
# of an incremental global route
$(ECO1_DIR)/1_bound.odb: $(ECO1_STAMPS)/bind $(ECO1_DIR)/patch_mapped.v $(FLOW_DIR)/final.odb $(ECO1_REPORTS)/changed_cones.txt
	set -o pipefail; BASE_SYNTH=$(FLOW_DIR)/1_synth.v openroad -python -no_splash -threads $(FLOW_THREADS) scripts/eco_bind.py \
	    $(FLOW_DIR)/final.odb $(ECO1_DIR)/patch_mapped.v eco/eco1_points.py $@ $(ECO1_REPORTS) guides \
	    > $(ECO1_LOGS)/1_bound.log 2>&1; status=$$?; grep -E '^eco_bind' $(ECO1_LOGS)/1_bound.log; exit $$status

# route the touched nets in detail, with rounds of antenna repair by spare
# diodes, and write the final database
$(ECO1_DIR)/final.odb: $(ECO1_STAMPS)/route $(ECO1_DIR)/1_bound.odb
	$(ECO1_ENV) bash eco/eco1_finish.sh

# the GDS
$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.odb
	scripts/write_gds.sh $(CURDIR)/$(ECO1_DIR)/final.def $(PLATFORM_DIR) $(CURDIR)/$@ > $(ECO1_LOGS)/final_gds.log 2>&1; \
	    status=$$?; tail -n 3 $(ECO1_LOGS)/final_gds.log; exit $$status

eco1: $(ECO1_DIR)/final.gds
