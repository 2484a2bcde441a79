# Layout flow stages

FLOW_DIR := build/flow
PLATFORM_DIR := $(CURDIR)/build/platform/sky130hd
ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/bukhara_tre/base
FLOW_THREADS ?= 8
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
STAGE_ENV = FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
    SDC_FILE=$(CURDIR)/constraints/bukhara_tre.sdc REPORTS_DIR=$(CURDIR)/$(FLOW_DIR)/reports
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
SESSION_INPUTS := flow/load.tcl constraints/bukhara_tre.sdc

.PHONY: platform synth floorplan pdn scan_replace global_place scan_stitch spares place cts_trial \
    cts_repair global_route detail_route eco final check_floorplan flow_ci flow_dirs fit_layer_rc FORCE

platform: $(PLATFORM_DIR)/config.mk
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan_replace: $(FLOW_DIR)/2_scan.odb
global_place: $(FLOW_DIR)/3_stitch.odb
scan_stitch: $(FLOW_DIR)/3_stitch.odb
spares: $(FLOW_DIR)/3_spares.odb
place: $(FLOW_DIR)/3_place.odb
cts_trial: $(FLOW_DIR)/4_cts_trial.odb
cts_repair: $(FLOW_DIR)/4_cts_repair.odb
global_route: $(FLOW_DIR)/5_global_route.odb
detail_route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/7_eco.odb
final: $(FLOW_DIR)/final.gds

flow_dirs:
	@mkdir -p $(STAMPS) $(LOGS) $(FLOW_DIR)/reports

# stamps of each stage's own inputs
$(STAMPS)/platform: FORCE | flow_dirs
	@scripts/stamp.sh $@ scripts/make_platform.sh scripts/measure_layer_rc.tcl
$(STAMPS)/synth: FORCE | flow_dirs
	@scripts/stamp.sh $@ flow/config.mk $(sort $(wildcard rtl/*.v))
$(STAMPS)/floorplan: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/floorplan.tcl
$(STAMPS)/pdn: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/pdn.tcl
$(STAMPS)/scan_replace: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/scan_replace.tcl
# UNIT_FENCES=1 places the lanes and the east units in fences first (run
# record "Placement by unit"); the flow's placement is without them.
UNIT_FENCES ?= 0
GLOBAL_PLACE_INPUTS := $(if $(filter 1,$(UNIT_FENCES)),flow/global_place_fenced.tcl flow/unit_regions.tcl,flow/global_place.tcl)
$(STAMPS)/global_place: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) $(GLOBAL_PLACE_INPUTS)
$(STAMPS)/scan_stitch: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/scan_stitch.tcl
$(STAMPS)/spares: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/spares.tcl flow/spare_plan.tcl
$(STAMPS)/place: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/place.tcl flow/margins.tcl flow/rebuffer_chains.tcl
$(STAMPS)/cts_trial: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/cts_trial.tcl scripts/clock_latency.tcl
$(STAMPS)/cts_repair: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/cts_repair.tcl flow/margins.tcl flow/rebuffer_chains.tcl flow/repair_guard.tcl scripts/clock_latency.tcl
$(STAMPS)/global_route: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/global_route.tcl flow/margins.tcl scripts/congestion_image.py flow/fitted_rc.tcl flow/layer_rc.tcl flow/local_nets.tcl
$(STAMPS)/detail_route: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) flow/detail_route.tcl
$(STAMPS)/eco: FORCE | flow_dirs
	@scripts/stamp.sh $@ $(SESSION_INPUTS) scripts/eco_stage.sh flow/eco.tcl flow/eco_route.tcl flow/clock_eco.tcl \
	    flow/fitted_rc.tcl flow/layer_rc.tcl flow/local_nets.tcl scripts/slack_shift.py
# ECO=1 takes the final database from the post-route ECO stage, and ECO=0
# from detailed routing.
ECO ?= 1
FINAL_SOURCE := $(if $(filter 0,$(ECO)),6_route,7_eco)
$(STAMPS)/final: FORCE | flow_dirs
	@echo $(FINAL_SOURCE) > $(FLOW_DIR)/final_source.new
	@cmp -s $(FLOW_DIR)/final_source.new $(FLOW_DIR)/final_source.txt || cp $(FLOW_DIR)/final_source.new $(FLOW_DIR)/final_source.txt
	@scripts/stamp.sh $@ scripts/write_gds.sh $(FLOW_DIR)/final_source.txt

# build the run-time platform
$(PLATFORM_DIR)/config.mk: $(STAMPS)/platform
	scripts/make_platform.sh $(PLATFORM_DIR)

# synthesize with ORFS and count the cells
$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth $(PLATFORM_DIR)/config.mk
	set -o pipefail; env -u MAKEFLAGS -u MFLAGS $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) PLATFORM_DIR=$(PLATFORM_DIR) do-yosys-canonicalize do-yosys > $(LOGS)/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	awk '/=== design hierarchy ===/ {found = 1} found && / cells$$/ {print "synth: " $$1 " cells"; exit}' \
	    $(ORFS_WORK)/reports/sky130hd/bukhara_tre/base/synth_stat.txt | tee $(FLOW_DIR)/reports/synth_cells.txt

# floorplan, macros, pins and taps
$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan $(FLOW_DIR)/1_synth.v
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/1_synth.v OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# power grid
$(FLOW_DIR)/2_pdn.odb: $(STAMPS)/pdn $(FLOW_DIR)/2_floorplan.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/2_floorplan.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/pdn.tcl > $(LOGS)/2_pdn.log 2>&1; status=$$?; grep -E '^(pdn|\[ERROR)' $(LOGS)/2_pdn.log; exit $$status

# scan flops
$(FLOW_DIR)/2_scan.odb: $(STAMPS)/scan_replace $(FLOW_DIR)/2_pdn.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/2_pdn.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/scan_replace.tcl 2>&1 | tee $(LOGS)/2_scan.log

# global placement
$(FLOW_DIR)/3_global.odb: $(STAMPS)/global_place $(FLOW_DIR)/2_scan.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/2_scan.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) $(firstword $(GLOBAL_PLACE_INPUTS)) > $(LOGS)/3_global.log 2>&1; status=$$?; tail -n 3 $(LOGS)/3_global.log; exit $$status

# scan chains by location
$(FLOW_DIR)/3_stitch.odb: $(STAMPS)/scan_stitch $(FLOW_DIR)/3_global.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/3_global.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_stitch.log

# spare cells on their lattice (specification, "Spare cells")
$(FLOW_DIR)/3_spares.odb: $(STAMPS)/spares $(FLOW_DIR)/3_stitch.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/3_stitch.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/spares.tcl > $(LOGS)/3_spares.log 2>&1; status=$$?; grep -E '^(spares|\[ERROR)' $(LOGS)/3_spares.log; exit $$status

# detailed placement and repair
$(FLOW_DIR)/3_place.odb: $(STAMPS)/place $(FLOW_DIR)/3_spares.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/3_spares.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/place.tcl > $(LOGS)/3_place.log 2>&1; status=$$?; grep -E '^(place|worst|tns|Design area|\[ERROR)' $(LOGS)/3_place.log; exit $$status

# clock tree trial and its latency report
$(FLOW_DIR)/4_cts_trial.odb: $(STAMPS)/cts_trial $(FLOW_DIR)/3_place.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/3_place.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/cts_trial.tcl > $(LOGS)/4_cts_trial.log 2>&1; status=$$?; grep -E '^(cts|\[ERROR)' $(LOGS)/4_cts_trial.log; exit $$status
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) scripts/clock_latency.tcl 2>&1 | tee $(FLOW_DIR)/reports/clock_latency.txt \
	    || echo "cts: the estimate found a clock pin without an arrival; the flow goes on, and the clock check judges the final layout"

# repair after the tree, and its latency report
$(FLOW_DIR)/4_cts_repair.odb: $(STAMPS)/cts_repair $(FLOW_DIR)/4_cts_trial.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/4_cts_trial.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/cts_repair.tcl > $(LOGS)/4_cts_repair.log 2>&1; status=$$?; grep -E '^(repair|Design area|\[ERROR)' $(LOGS)/4_cts_repair.log; exit $$status
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) scripts/clock_latency.tcl 2>&1 | tee $(FLOW_DIR)/reports/clock_latency_repair.txt \
	    || echo "repair: the estimate found a clock pin without an arrival; the flow goes on, and the clock check judges the final layout"

# global route, antennas, timing and the congestion picture
$(FLOW_DIR)/5_global_route.odb: $(STAMPS)/global_route $(FLOW_DIR)/4_cts_repair.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/4_cts_repair.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/global_route.tcl > $(LOGS)/5_global_route.log 2>&1; status=$$?; grep -E '^(route|\[ERROR)' $(LOGS)/5_global_route.log; exit $$status
	klayout -zz -r scripts/congestion_image.py -rd report=$(CURDIR)/$(FLOW_DIR)/reports/congestion.rpt \
	    -rd macros=$(CURDIR)/$(FLOW_DIR)/reports/macros.txt -rd image=$(CURDIR)/$(FLOW_DIR)/reports/congestion.png

# detailed route, antennas and fill
$(FLOW_DIR)/6_route.odb: $(STAMPS)/detail_route $(FLOW_DIR)/5_global_route.odb
	set -o pipefail; $(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/5_global_route.odb OUT_DB=$(CURDIR)/$@ \
	    $(OPENROAD_RUN) flow/detail_route.tcl > $(LOGS)/6_route.log 2>&1; status=$$?; grep -E '^(detail|\[ERROR)' $(LOGS)/6_route.log; exit $$status

# Parasitics of the routed database before the ECO, from sign-off's own
# extraction (its parasitics check on -D layout=6_route), for the ECO and
# the correlation check. The SPEFs are the same kind that sign-off judges.
ROUTE_SIGNOFF := build/signoff_route
$(ROUTE_SIGNOFF)/parasitics/ss_100C_1v60.spef: $(FLOW_DIR)/6_route.odb
	signoff run signoff/bukhara_tre.toml --only parasitics -D layout=6_route --out $(ROUTE_SIGNOFF) \
	    -j $(FLOW_THREADS) > $(LOGS)/6_route_parasitics.log 2>&1; status=$$?; tail -n 3 $(LOGS)/6_route_parasitics.log; \
	    for corner in ss_100C_1v60 ff_n40C_1v95; do test -s $(ROUTE_SIGNOFF)/parasitics/$$corner.spef || status=1; done; exit $$status

# Post-route ECO: rounds of repair on sign-off's extraction and an
# incremental route of the changed nets (scripts/eco_stage.sh), each with
# its table in reports/eco_round_N.
ECO_ROUNDS ?= 3
$(FLOW_DIR)/7_eco.odb: $(STAMPS)/eco $(FLOW_DIR)/6_route.odb $(ROUTE_SIGNOFF)/parasitics/ss_100C_1v60.spef
	set -o pipefail; $(STAGE_ENV) ECO_ROUNDS=$(ECO_ROUNDS) scripts/eco_stage.sh 2>&1 | tee $(LOGS)/7_eco.log

# the final database, its DEF and the GDS with the cells' and SRAMs' layouts
$(FLOW_DIR)/final.gds: $(STAMPS)/final $(FLOW_DIR)/$(FINAL_SOURCE).odb
	cp $(FLOW_DIR)/$(FINAL_SOURCE).odb $(FLOW_DIR)/final.odb
	cp $(FLOW_DIR)/$(FINAL_SOURCE).def $(FLOW_DIR)/final.def
	scripts/write_gds.sh $(CURDIR)/$(FLOW_DIR)/final.def $(PLATFORM_DIR) $(CURDIR)/$@ > $(LOGS)/final_gds.log 2>&1; \
	    status=$$?; tail -n 3 $(LOGS)/final_gds.log; exit $$status

# hold the placed design to the floorplan and scan targets
CHECK_DB ?= $(FLOW_DIR)/3_place.odb
check_floorplan: $(CHECK_DB)
	$(STAGE_ENV) IN_DB=$(CURDIR)/$(CHECK_DB) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# list the spares by type and place, with the ones an ECO has used
SPARE_DB ?= $(FLOW_DIR)/final.odb
SPARE_LIST ?= build/reports/spares_$(notdir $(basename $(SPARE_DB))).txt
.PHONY: spare_report
spare_report: $(SPARE_DB)
	@mkdir -p $(dir $(SPARE_LIST))
	IN_DB=$(CURDIR)/$(SPARE_DB) OUT_FILE=$(CURDIR)/$(SPARE_LIST) $(CHECK_RUN) scripts/spare_report.tcl

# shift a pattern through every scan chain of the netlist
SCAN_DB ?= $(FLOW_DIR)/3_stitch.odb
.PHONY: scan_sim
scan_sim: $(SCAN_DB)
	scripts/scan_shift_sim.sh $(abspath $(SCAN_DB)) \
	    $(CURDIR)/build/scan/$(notdir $(patsubst %/,%,$(dir $(abspath $(SCAN_DB)))))_$(basename $(notdir $(SCAN_DB)))

# continuous integration: through global placement and the spares, with
# the flow's checks
flow_ci: $(FLOW_DIR)/3_spares.odb
	$(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/3_spares.odb $(OPENROAD_RUN) flow/ci_checks.tcl
	$(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/3_spares.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

FORCE:

# picture of the placed design, for the run records
SRAM_LEFS := $(PLATFORM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef,$(PLATFORM_DIR)/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
IMAGE_DB ?= $(FLOW_DIR)/3_place.odb
.PHONY: layout_image
layout_image: $(IMAGE_DB)
	echo 'read_db $$::env(IN_DB); write_def $$::env(OUT_DEF)' > $(FLOW_DIR)/write_def.tcl
	IN_DB=$(CURDIR)/$(IMAGE_DB) OUT_DEF=$(CURDIR)/$(IMAGE_DB:.odb=.def) $(OPENROAD_RUN) $(FLOW_DIR)/write_def.tcl > $(LOGS)/write_def.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def_file=$(CURDIR)/$(IMAGE_DB:.odb=.def) \
	    -rd lefs=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(SRAM_LEFS) \
	    -rd image=$(CURDIR)/$(IMAGE_DB:.odb=.png)

# Picture of the final block by unit, for the README; UNIT_IMAGE_NETS
# names a file of nets whose routes are drawn too (the ECO's nets).
UNIT_IMAGE_DB ?= $(FLOW_DIR)/final.odb
UNIT_IMAGE_NETS ?=
UNIT_IMAGE_PNG ?= $(UNIT_IMAGE_DB:.odb=_units.png)
.PHONY: unit_image
unit_image: $(UNIT_IMAGE_DB)
	echo 'read_db $$::env(IN_DB); write_def $$::env(OUT_DEF)' > $(FLOW_DIR)/write_def.tcl
	IN_DB=$(CURDIR)/$(UNIT_IMAGE_DB) OUT_DEF=$(CURDIR)/$(UNIT_IMAGE_DB:.odb=.def) $(OPENROAD_RUN) $(FLOW_DIR)/write_def.tcl > $(LOGS)/write_def.log 2>&1
	klayout -zz -r scripts/unit_image.py -rd def_file=$(CURDIR)/$(UNIT_IMAGE_DB:.odb=.def) \
	    -rd lefs=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(SRAM_LEFS) \
	    -rd nets=$(if $(UNIT_IMAGE_NETS),$(abspath $(UNIT_IMAGE_NETS))) -rd image=$(abspath $(UNIT_IMAGE_PNG))

# cells, area and workload power by unit, stage and clock gate, from a
# finished build and its sign-off run
.PHONY: area_power_report
area_power_report:
	python3 scripts/area_power_report.py build --threads 4

# feed points at the met5 strap ends, checked against the committed list
.PHONY: power_sources power_sources_check signoff
power_sources: $(FLOW_DIR)/final.gds
	$(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/final.odb OUT_TOML=$(CURDIR)/signoff/power_sources.toml \
	    $(OPENROAD_RUN) scripts/power_sources.tcl
power_sources_check: $(FLOW_DIR)/final.gds
	$(STAGE_ENV) IN_DB=$(CURDIR)/$(FLOW_DIR)/final.odb OUT_TOML=$(CURDIR)/$(FLOW_DIR)/power_sources.toml \
	    $(OPENROAD_RUN) scripts/power_sources.tcl
	diff signoff/power_sources.toml $(FLOW_DIR)/power_sources.toml

# everything from a clean checkout to GDS, the whole sign-off run and the own checks
signoff: $(FLOW_DIR)/final.gds
	bash scripts/signoff.sh

# own checks on the final layout: clock tree, parasitic correlation and stage margins
CHECK_JOBS ?= 2
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(CURDIR)/constraints/bukhara_tre.sdc CHECK_JOBS=$(CHECK_JOBS)
CHECK_RUN = openroad -no_init -no_splash -exit -threads 1
FINAL_DB ?= $(FLOW_DIR)/final.odb
FINAL_SPEF_DIR ?= build/signoff/bukhara_tre/parasitics
GRT_DB ?= $(FLOW_DIR)/5_global_route.odb
CLOCK_DB ?= $(FINAL_DB)
CLOCK_SPEF_DIR ?= $(if $(filter $(FINAL_DB),$(CLOCK_DB)),$(FINAL_SPEF_DIR))
.PHONY: check_clock_tree rc_correlation stage_margins scan_settle

# insertion delay and skew at every corner and mode, from the SPEFs when given
check_clock_tree:
	$(CHECK_ENV) CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF_DIR=$(if $(CLOCK_SPEF_DIR),$(abspath $(CLOCK_SPEF_DIR))) \
	    CLOCK_OUT=$(CURDIR)/build/checks/clock_tree $(CHECK_RUN) scripts/check_clock_tree.tcl

# Global-route slack against extracted slack on the worst endpoints. The
# routed database before the ECO has the global-routed netlist, which the
# ECO changes on the worst paths; sign-off's extraction gives its SPEF.
ROUTED_DB ?= $(FLOW_DIR)/6_route.odb
ROUTED_SPEF ?= $(ROUTE_SIGNOFF)/parasitics/ss_100C_1v60.spef
rc_correlation: $(ROUTE_SIGNOFF)/parasitics/ss_100C_1v60.spef
	$(CHECK_ENV) RC_GRT_DB=$(abspath $(GRT_DB)) RC_FINAL_DB=$(abspath $(ROUTED_DB)) \
	    RC_SPEF=$(abspath $(ROUTED_SPEF)) RC_CSV=$(CURDIR)/runs/rc_correlation.csv \
	    RC_OUT=$(CURDIR)/build/checks/rc_correlation $(CHECK_RUN) scripts/rc_correlation.tcl

# each stage's WNS against the final extracted WNS
stage_margins:
	$(CHECK_ENV) STAGE_PLACE_DB=$(abspath $(FLOW_DIR)/3_place.odb) STAGE_CTS_DB=$(abspath $(FLOW_DIR)/4_cts_repair.odb) \
	    STAGE_GRT_DB=$(abspath $(GRT_DB)) STAGE_FINAL_DB=$(abspath $(FINAL_DB)) \
	    STAGE_SPEF=$(abspath $(FINAL_SPEF_DIR))/ss_100C_1v60.spef STAGE_CSV=$(CURDIR)/runs/stage_margins.csv \
	    STAGE_OUT=$(CURDIR)/build/checks/stage_margins $(CHECK_RUN) scripts/stage_margins.tcl

# settle time of scan_en and test_mode at ss, for the integration notes
SETTLE_DB ?= $(FINAL_DB)
SETTLE_SPEF ?= $(FINAL_SPEF_DIR)/ss_100C_1v60.spef
scan_settle:
	$(CHECK_ENV) SETTLE_DB=$(abspath $(SETTLE_DB)) SETTLE_SPEF=$(abspath $(SETTLE_SPEF)) \
	    SETTLE_OUT=$(CURDIR)/build/checks/scan_settle.rpt $(CHECK_RUN) scripts/scan_settle.tcl

# Fit the layer RC of the global-route estimate to extraction: the tables
# of a global-routed database against the SPEFs of its routed layout at the
# three corners, then flow/layer_rc.tcl. FIT_SOURCE names the layout.
FIT_GRT_DB ?= $(FLOW_DIR)/5_global_route.odb
FIT_SPEF_DIR ?= build/signoff/bukhara_tre/parasitics
FIT_SOURCE ?= the layout in $(FIT_SPEF_DIR)
fit_layer_rc:
	mkdir -p build/checks/fit_layer_rc
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) FIT_CORNER=$$corner FIT_GRT_DB=$(abspath $(FIT_GRT_DB)) \
	    FIT_SPEF=$(abspath $(FIT_SPEF_DIR))/$$corner.spef FIT_CSV=$(CURDIR)/build/checks/fit_layer_rc/$$corner.csv \
	    $(CHECK_RUN) scripts/fit_layer_rc.tcl > build/checks/fit_layer_rc/$$corner.log 2>&1 & \
	done; status=0; for job in 1 2 3; do wait -n || status=1; done; \
	grep -h '^fit_layer_rc' build/checks/fit_layer_rc/*.log; exit $$status
	python3 scripts/fit_layer_rc.py flow/layer_rc.tcl "$(FIT_SOURCE)" slow=build/checks/fit_layer_rc/ss_100C_1v60.csv \
	    typical=build/checks/fit_layer_rc/tt_025C_1v80.csv fast=build/checks/fit_layer_rc/ff_n40C_1v95.csv
