SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/puffin_ptr.toml
JOBS ?= 8

.PHONY: all test model-check cases cases-check xcheck fifo-race bench mutants coverage verify perf-model layout-image

all: test

# FUNCTIONAL TESTS
test: model-check cases-check xcheck fifo-race bench

model-check:
	$(PYTHON) model/puffin_model.py --selftest

cases:
	$(PYTHON) tests/cases/gen_cases.py

# The committed cases must be what the generator writes today.
cases-check:
	rm -rf build/cases_check
	mkdir -p build/cases_check
	$(PYTHON) tests/cases/gen_cases.py --out build/cases_check
	for file in tests/cases/*.hex; do cmp $$file build/cases_check/$$(basename $$file) || exit 1; done
	test $$(ls build/cases_check/*.hex | wc -l) -eq $$(ls tests/cases/*.hex | wc -l)

xcheck:
	bash scripts/reset_xcheck.sh

fifo-race:
	bash scripts/fifo_reset_race.sh

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage --out build/signoff_coverage

verify:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_verify

# MODELS
perf-model:
	$(PYTHON) model/perf_model.py --report runs/perf_model.rst

# FLOW
include flow/flow.mk
include flow/backend.mk
include flow/revb.mk
include flow/views.mk
include flow/timing.mk
include flow/power.mk

# PICTURES
layout-image: flow-gds
	$(PYTHON_EXE) flow/gds_image.py $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.png sg13g2_slgcp_1
