# ============================================================================
# Makefile
# Build, check and sign-off targets of the lsq block
# ============================================================================
SHELL   := /bin/bash
THREADS ?= 8
CONFIG  := signoff/lsq.toml
SIGNOFF := signoff run $(CONFIG) -j $(THREADS)
RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all ci lint bench mutants model check-macro fourstate early check-floorplan signoff

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module lsq $(RTL) models/fakeregfile_32x46.v

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

model:
	model/run.sh

check-macro:
	python3 tests/check_macro_model.py models/fakeregfile_32x46.v

fourstate:
	tests/fourstate/run.sh

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
include flow/flow.mk

early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: lint check-macro fourstate mutants place check-floorplan early
