# ============================================================================
# Makefile
# Build, check and sign-off targets of the lsq block
# ============================================================================
SHELL   := /bin/bash
THREADS ?= 8
CONFIG  := signoff/lsq.toml
RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all ci ci-function ci-flow lint bench mutants contract model check-macro fourstate early

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module lsq $(RTL) models/fakeregfile_32x46.v tests/lint/ICGx1_ASAP7_75t_L.v

bench:
	signoff run $(CONFIG) -j 4 --only lock,design,bench --out build/signoff/bench

# Coverage joined at RTL freeze
mutants:
	signoff run $(CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# Each contract assertion must stop a run of the last bench built, repeated
# with its broken stimulus
CONTRACT_OUT ?= build/signoff/bench

contract:
	bash tests/check_contract.sh $(CONTRACT_OUT)

model:
	model/run.sh

# The macro model check must fail on each deliberately wrong model first
check-macro:
	@for model in tests/cases/fakeregfile_32x46_*.v; do \
	    if python3 tests/check_macro_model.py $$model > /dev/null 2>&1; then \
	        echo "check-macro: bad model $$model passed"; exit 1; \
	    fi; \
	    echo "check-macro: bad model $$model fails as it must"; \
	done
	python3 tests/check_macro_model.py models/fakeregfile_32x46.v

# Icarus cannot read some packed-array selects of the RTL, so the RTL is
# elaborated by Yosys first; the bad case drops the PREADY reset
fourstate:
	@mkdir -p build/fourstate
	sed -f tests/cases/lsq_csr_ready_no_reset.sed rtl/lsq_csr.sv > build/fourstate/lsq_csr_ready_no_reset.sv
	@if tests/fourstate/run.sh --elaborate --replace rtl/lsq_csr.sv build/fourstate/lsq_csr_ready_no_reset.sv \
	    > build/fourstate/bad_case.log 2>&1; then \
	    echo "fourstate: bad case passed"; exit 1; \
	fi
	@echo "fourstate: bad case fails as it must"
	tests/fourstate/run.sh --elaborate

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
include flow/flow.mk

# Taps and constraints on the globally placed design
EARLY_OUT ?= build/signoff/early

early: $(FLOW_DIR)/gpl.odb
	signoff run $(CONFIG) -j $(THREADS) --early $(FLOW_DIR)/gpl.odb --out $(EARLY_OUT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks and the flow run side by side
ci-function: lint check-macro fourstate mutants
	$(MAKE) contract CONTRACT_OUT=build/signoff/mutants

ci-flow: gpl check-floorplan early

ci:
	$(MAKE) -j 2 ci-function ci-flow
