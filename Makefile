# Daegu-PSU

SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/psu.toml
PYTHON ?= python3

include flow/flow.mk
include eco/eco.mk

.PHONY: all test ci model-test unit-test bench cases function early equiv-final signoff signoff-run mutant-proofs mutant-units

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

# Equivalence proofs of surviving mutants: each mutant of tests/mutants/proofs.csv against the
# frozen RTL at the listed module, from a reset (tools/mutant_proofs.sh). MUTANTS picks rows.
# Outside make test and make signoff: rows 9 and 101 are listed misses (see the README).
MUTANTS ?=
mutant-proofs:
	bash tools/mutant_proofs.sh build/mutant_proofs $(MUTANTS)

# Unit tests against surviving mutants: each mutant of tests/mutants/unit.csv must make its unit
# test fail (tests/mutants/run_unit.sh).
mutant-units:
	bash tests/mutants/run_unit.sh build/mutant_units $(MUTANTS)

# Equivalence of the final netlist with the RTL
equiv-final: final
	$(MAKE) equiv EQUIV_STAGE=9_final

# The test command of continuous integration
# The flow runs at full size through detailed routing and the ECO, the gate holds the final layout
# to its constraints, routing and slack, and the final netlist is proved equal to the RTL. The rank
# cap change of release 1.2 then runs on that layout through detailed routing, with its own gate,
# the proof of its netlist against the patched RTL and the patched bench (eco/eco.mk).
test: model-test unit-test mutant-units function place early check_floorplan final gate check_final equiv-final eco-ci

# Sign-off from a clean checkout: the layout to GDS, the hand-off views, the sign-off command, and
# the project's own checks of what the command does not measure, first for release 1.1 and then for
# the rank cap change on its layout (eco-signoff in eco/eco.mk). Every step runs, and the target
# fails at the end if any of them failed.
# The run takes the release bars, under which nothing may be open, and compares its main figures
# with runs/signoff.csv. SIGNOFF_FLAGS=--record renews that file after a change that moves them.
# The target fails unless the command's last line is SIGNOFF PASS, since the command exits 0 on
# SIGNOFF OPEN and SIGNOFF PARTIAL too.
SIGNOFF_DIR ?= build/signoff/psu
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --release
signoff-run: final
	@mkdir -p $(dir $(SIGNOFF_DIR))
	@set -o pipefail; $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) \
	  | tee $(SIGNOFF_DIR).log
	@verdict=$$(sed -e '/^[[:space:]]*$$/d' $(SIGNOFF_DIR).log | tail -n 1); \
	case "$$verdict" in \
	  "SIGNOFF PASS "*) echo "signoff-run: $$verdict" ;; \
	  *) echo "signoff-run: FAIL, the command ended with '$$verdict', not SIGNOFF PASS"; exit 1 ;; \
	esac

OWN_CHECKS := check_final gate clock-report hold-report power-report views-check equiv-final
NETLIST_CHECKS := reset-x scan-shift mbist-gate
signoff: final views
	@failed=""; \
	$(MAKE) signoff-run || failed="$$failed signoff-run"; \
	for target in $(OWN_CHECKS); do $(MAKE) $$target || failed="$$failed $$target"; done; \
	for target in $(NETLIST_CHECKS); do \
	  $(MAKE) $$target RESET_X_NETLIST=$(RESULT_DIR)/9_final.v SCAN_NETLIST=$(RESULT_DIR)/9_final.v \
	    MBIST_GATE_NETLIST=$(RESULT_DIR)/9_final.v || failed="$$failed $$target"; \
	done; \
	$(MAKE) eco-signoff || failed="$$failed eco-signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check passed, for release 1.1 and for the rank cap change"

ci: test
