# Bukhara-TRE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/bukhara_tre.toml

.PHONY: all ci model cases check-model bench signoff-function signoff-early lint

all: bench

# testbench, latency and four-state checks
include tb/bench.mk

# layout flow stages
-include flow/flow.mk

# hand-off views of the final layout
-include flow/handoff.mk

# ECO 1 on the base's final database
-include eco/eco1.mk

# check the reference model
check-model:
	@echo "model: running self-checks"
	$(PYTHON) model/test_model.py

# regenerate the committed test cases
cases:
	$(PYTHON) model/make_cases.py

# lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module bukhara_tre \
	    rtl/*.v tb/models/*.v

# sign-off function checks on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_function

# continuous integration, the README's test command
ci:
	bash scripts/ci.sh

# crossing handshake proof and its cover points
formal:
	@echo "formal: proving the crossing handshakes"
	@mkdir -p build/formal
	cd tests/formal && sby -f --prefix ../../build/formal/crossing_handshakes crossing_handshakes.sby
