# Testbench build and runs
BENCH_DIR ?= build/bench
PERIOD_NS ?= 11.764
CASE ?= workload
TEST ?= case
SEED ?= 1
PLUSARGS ?=
THREADS ?= 2

RTL_FILES := $(sort $(wildcard rtl/*.v))
MODEL_FILES := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
               tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
               tb/models/sky130_fd_sc_hd__sdlclkp_4.v

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                   -Wno-MULTIDRIVEN -j $(THREADS)

# the sign-off runs, one a line
RUNS := tb/runs.txt

.PHONY: build run runs latency xcheck clean

# build the top-level testbench
$(BENCH_DIR)/top/obj_dir/bench: tb/bukhara_tre_tb.sv $(RTL_FILES) $(MODEL_FILES)
	@echo "bench: building with Verilator in $(BENCH_DIR)/top"
	@mkdir -p $(BENCH_DIR)/top
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/top/obj_dir --top-module bukhara_tre_tb \
	    tb/bukhara_tre_tb.sv $(RTL_FILES) $(MODEL_FILES) -o bench > $(BENCH_DIR)/top/build.log 2>&1 \
	    || (tail -40 $(BENCH_DIR)/top/build.log; exit 1)
	@echo "bench: built"

build: $(BENCH_DIR)/top/obj_dir/bench

# run one case or test
run: build
	@echo "bench: test $(TEST) case $(CASE) seed $(SEED) $(PLUSARGS)"
	$(BENCH_DIR)/top/obj_dir/bench +test=$(TEST) +case=$(CASE) +seed=$(SEED) $(PLUSARGS) +period_ns=$(PERIOD_NS) \
	    | tee $(BENCH_DIR)/run.log
	@tail -n 20 $(BENCH_DIR)/run.log | grep -q '^BENCH PASS' || (echo "bench: FAILED"; exit 1)

# run every entry of the sign-off list and time it
runs: build
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	    [ -z "$$args" ] && continue; \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/top/obj_dir/bench $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/runs/$$name.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    result=$$(grep -v '^- ' $(BENCH_DIR)/runs/$$name.log | tail -n 1); \
	    case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	    printf "bench: %-70s %6.1f s  %s\n" "$$args" "$$seconds" "$$result"; \
	done < $(RUNS); \
	printf "bench: all runs took %.1f s\n" "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$failed

# latency check, which looks inside the design
$(BENCH_DIR)/latency/obj_dir/latency: tb/latency_tb.sv tb/bukhara_tre_tb.sv $(RTL_FILES) $(MODEL_FILES)
	@echo "latency: building with Verilator in $(BENCH_DIR)/latency"
	@mkdir -p $(BENCH_DIR)/latency
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/latency/obj_dir --top-module latency_tb \
	    tb/latency_tb.sv tb/bukhara_tre_tb.sv $(RTL_FILES) $(MODEL_FILES) -o latency > $(BENCH_DIR)/latency/build.log 2>&1 \
	    || (tail -40 $(BENCH_DIR)/latency/build.log; exit 1)

latency: $(BENCH_DIR)/latency/obj_dir/latency
	@echo "latency: running on cases edges and whole_symbol_offset"
	@for name in edges whole_symbol_offset; do \
	    $(BENCH_DIR)/latency/obj_dir/latency +case=$$name +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/latency/$$name.log; \
	    grep -v '^- ' $(BENCH_DIR)/latency/$$name.log | tail -n 1 | grep -q '^LATENCY PASS' || exit 1; \
	done

# four-state check with Icarus
xcheck:
	@mkdir -p $(BENCH_DIR)/xcheck
	sh tb/xcheck.sh $(BENCH_DIR)/xcheck

clean:
	rm -rf $(BENCH_DIR)
