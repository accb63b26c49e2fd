# Daegu-PSU

SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/psu.toml
PYTHON ?= python3

include flow/flow.mk

.PHONY: all test ci model-test unit-test bench cases function early equiv

all: place

# Reference model tests
model-test:
	$(PYTHON) tests/model/test_model.py

# Unit benches
unit-test:
	bash tests/unit/run.sh
	bash tests/unit/run_lane.sh
	bash tests/unit/run_sel.sh
	bash tests/unit/run_front.sh

# Top-level bench in the simulator, outside sign-off
bench:
	bash tests/run_bench.sh

# Regenerate the bench's cases from the reference model
cases:
	$(PYTHON) tests/cases/make_cases.py

# Bench, coverage and mutants as sign-off judges them
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# Constraints and taps on the placed design, every mode
early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULT_DIR)/4_place.def --out build/signoff/early

# The test command of continuous integration
test: model-test unit-test function place equiv early check_floorplan

ci: test
