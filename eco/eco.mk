# Release 1.2: the rank cap change on the release 1.1 layout
#
# The change keeps to its own folder. Its layout stages run in a make of their own in which
# RESULT_DIR is that folder, so the flow's rules for the final database, netlist, GDS, parasitics,
# views and reports serve the change as they serve release 1.1. RELEASE_DIR stays release 1.1's.

RELEASE_DIR := build/psu
# ECO_DIR may name a trial folder; the patched design.json names the folder that it was made in,
# so a trial folder cannot be renamed into build/eco (sign-off then finds no design files).
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES ?= eco/rtl.patch eco/mbist.patch eco/model.patch eco/tb.patch
ECO_START := $(RELEASE_DIR)/9_final
ECO_SPEF_DIR ?= build/signoff/psu/parasitics
ECO_CONFIG := signoff/psu_eco.toml
ECO_SIGNOFF_DIR ?= build/signoff/psu_eco

# Setup slack in ps that the change's repairs aim at on the paths that they can mend
# Their timing reads sign-off's extraction of the start layout for the nets that the change leaves
# alone and the flow's for the others, while the flow gate reads the flow's for all: at 5 ps the
# repairs' view read +5.4 ps and the gate -3.0 ps on the same layout, at 10 ps the gate read +0.6.
export PSU_CHANGE_SETUP_MARGIN ?= 10

# Longest scan link in um from a start flop to a new flop without a buffer of its own, and longest
# wire from a start net's driver to a single new load without a branch buffer
export PSU_SCAN_REACH ?= 20
export PSU_BRANCH_REACH ?= 10

# New registers that an existing clock leaf may take, and sinks of a new leaf buffer
export PSU_LEAF_NEW_SINKS ?= 4
export PSU_LEAF_SINKS ?= 24
# Farthest in um from its gate's leaf driver that a new gated register joins that leaf itself
export PSU_LEAF_REACH ?= 12

# Make of the change
# Folders that the flow derives from RESULT_DIR with ?= and exports are named here too, since the
# change's make would otherwise take release 1.1's from the environment: without VIEWS_DIR the
# change's views were written over release 1.1's, and its abstract was compared with itself.
ECO_MAKE = $(MAKE) RESULT_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports FINAL_FROM=13_swap \
  VIEWS_DIR=$(ECO_DIR)/views VIEWS_CHECK_BUMPS=$(ECO_DIR)/bumps.txt EQUIV_HINTS=$(ECO_DIR)/equiv_hints \
  RTL_SOURCES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" VIEWS_SCRATCH=$(ECO_DIR)/views_scratch \
  CLOCK_ROW_DIR=$(ECO_DIR)/views_scratch/clock CONFIG=$(ECO_CONFIG) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
  POWER_RUN=$(ECO_SIGNOFF_DIR) MBIST_GATE_DIR=build/gates/mbist_gate/eco RESET_X_DIR=build/gates/reset_x_eco \
  SCAN_DIR=build/scan_shift_eco

.PHONY: eco-sources eco-synth eco-layout eco-gate eco-bench eco-signoff eco-ci eco-mutant-units eco-frozen-table eco-frozen-check

# Patched copy of the RTL, model and testbench
# The copy is made afresh whenever a source or a patch changes, and a patch that does not apply
# cleanly fails the build.
$(ECO_STAMPS)/sources: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_stamp,rtl/*.sv rtl/model/*.sv model/*.py tb/psu_tb.sv design.json $(ECO_PATCHES) eco/design.py,$(ECO_PATCHES))
$(ECO_SRC)/design.json: $(ECO_STAMPS)/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	python3 eco/design.py --design design.json --source $(ECO_SRC) --out $@
eco-sources: $(ECO_SRC)/design.json

# Cases of the patched bench, written by the patched model into tests/cases/cap
.PHONY: eco-cases
eco-cases: $(ECO_SRC)/design.json
	$(PYTHON) tests/cases/make_cap_cases.py --source $(ECO_SRC)

# Sign-off's extraction of the start layout
# The change's timing reads it for every net that the change leaves alone. A sign-off run of
# release 1.1 writes it; without one, a run of that check alone does.
$(ECO_SPEF_DIR)/SS.spef: | $(ECO_START).odb
	$(SIGNOFF) run signoff/psu.toml --only parasitics -j 8 --out $(dir $(ECO_SPEF_DIR))

# Synthesis of the patched RTL and the layout of the change, in the change's own make
eco-synth: eco-sources
	$(ECO_MAKE) synth
eco-layout: final $(ECO_START).spef eco-sources $(ECO_SPEF_DIR)/SS.spef
	$(ECO_MAKE) final $(ECO_DIR)/9_final.spef

# Edits of the change, computed from the two syntheses and the netlist of the start layout
$(ECO_DIR)/edits.tcl: $(ECO_DIR)/1_synth.v $(RELEASE_DIR)/1_synth.v $(ECO_START).v eco/netlist_patch.py
	python3 eco/netlist_patch.py --old $(RELEASE_DIR)/1_synth.v --new $(ECO_DIR)/1_synth.v --final $(ECO_START).v \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(SLOW_LIBS)) --tcl $@ --summary $(ECO_DIR)/edits.json

# Frozen table of the sign-off configuration, from the edits
# make eco-frozen-table writes it; the change's sign-off fails where the committed table differs.
eco-frozen-table: $(ECO_DIR)/10_change.odb
	python3 eco/frozen_table.py --edits $(ECO_DIR)/edits.json --tree $(ECO_DIR)/new_tree_cells.txt --out signoff/psu_eco_frozen.toml
eco-frozen-check: $(ECO_DIR)/10_change.odb
	python3 eco/frozen_table.py --edits $(ECO_DIR)/edits.json --tree $(ECO_DIR)/new_tree_cells.txt --out signoff/psu_eco_frozen.toml --check

# Hints of the patched synthesis for the equivalence check, with the start names of the registers
# that the change keeps under them
$(ECO_STAMPS)/equiv_hints: $(ECO_DIR)/edits.tcl tools/rename_hints.py
	@mkdir -p $(ECO_STAMPS)
	python3 tools/rename_hints.py --hints $(ECO_DIR)/reports/synth/hints --edits $(ECO_DIR)/edits.json --out $(ECO_DIR)/equiv_hints
	touch $@
ifeq ($(EQUIV_HINTS),$(ECO_DIR)/equiv_hints)
equiv: $(ECO_STAMPS)/equiv_hints
endif

# Change, placement of the new cells, hookups, repair and routing
$(ECO_STAMPS)/change: $(ECO_DIR)/edits.tcl FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_stamp,$(ECO_START).def $(ECO_DIR)/edits.tcl $(ECO_SPEF_DIR)/SS.spef eco/change.tcl eco/filter_spef.py flow/common.tcl $(SDC_FILES),$(PSU_CHANGE_SETUP_MARGIN) $(PSU_ECO_HOLD_MARGIN) $(PSU_CHAINS) $(PSU_SCAN_REACH) $(PSU_BRANCH_REACH) $(PSU_LEAF_NEW_SINKS) $(PSU_LEAF_SINKS) $(PSU_LEAF_REACH))
$(ECO_DIR)/10_change.odb: THREADS := 8
$(ECO_DIR)/10_change.odb: $(ECO_STAMPS)/change
	ECO_START=$(ECO_START).odb ECO_EDITS=$(ECO_DIR)/edits.tcl ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(ECO_DIR) \
	  $(PNR_CMD) -log $(ECO_DIR)/reports/10_change.log eco/change.tcl

# Extraction of a routed stage of the change
$(ECO_DIR)/%.spef: $(ECO_DIR)/%.odb flow/extract.tcl
	RESULT_DIR=$(ECO_DIR) EXTRACT_STAGE=$* $(PNR_CMD) -log $(ECO_DIR)/reports/$*_extract.log flow/extract.tcl

# Two repair rounds on the routed change, each on the previous route and its extraction
ECO_REPAIR_SETTINGS = $(PSU_CHANGE_SETUP_MARGIN) $(PSU_ECO_HOLD_MARGIN) $(PSU_ECO_MACRO_HOLD_MARGIN)
$(ECO_STAMPS)/repair: $(ECO_DIR)/10_change.spef FORCE
	$(call content_stamp,$(ECO_DIR)/10_change.def $(ECO_DIR)/10_change.spef $(ECO_START).spef eco/repair.tcl eco/filter_spef.py eco/rerouted_nets.py flow/common.tcl $(SDC_FILES),$(ECO_REPAIR_SETTINGS))
$(ECO_DIR)/11_repair.odb: THREADS := 8
$(ECO_DIR)/11_repair.odb: $(ECO_STAMPS)/repair
	ECO_FROM=10_change ECO_TO=11_repair ECO_OUT=$(ECO_DIR) ECO_START_DEF=$(ECO_START).def ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  ECO_START_NETS=$(ECO_DIR)/start_nets.txt ECO_START_SPEF=$(ECO_START).spef ECO_TOUCHED=$(ECO_DIR)/touched_nets.txt $(PNR_CMD) -log $(ECO_DIR)/reports/11_repair.log eco/repair.tcl

$(ECO_STAMPS)/repair2: $(ECO_DIR)/11_repair.spef FORCE
	$(call content_stamp,$(ECO_DIR)/11_repair.def $(ECO_DIR)/11_repair.spef $(ECO_START).spef eco/repair.tcl eco/filter_spef.py eco/rerouted_nets.py flow/common.tcl $(SDC_FILES),$(ECO_REPAIR_SETTINGS))
$(ECO_DIR)/12_repair.odb: THREADS := 8
$(ECO_DIR)/12_repair.odb: $(ECO_STAMPS)/repair2
	ECO_FROM=11_repair ECO_TO=12_repair ECO_OUT=$(ECO_DIR) ECO_START_DEF=$(ECO_START).def ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  ECO_START_NETS=$(ECO_DIR)/start_nets.txt ECO_START_SPEF=$(ECO_START).spef ECO_TOUCHED="$(ECO_DIR)/touched_nets.txt $(ECO_DIR)/11_repair_touched_nets.txt" \
	  $(PNR_CMD) -log $(ECO_DIR)/reports/12_repair.log eco/repair.tcl

# Sign-off's extraction of the repaired change
# A copy of the change's configuration names the layout of the last repair round, so that sign-off
# extracts it as it will extract the final layout, whose wires are the same.
ECO_SIGNOFF_SPEF_DIR := $(ECO_DIR)/signoff_repair/parasitics
$(ECO_DIR)/psu_eco_repair.toml: $(ECO_CONFIG)
	sed -e 's|build/eco/9_final|$(ECO_DIR)/12_repair|g' $(ECO_CONFIG) > $@
$(ECO_SIGNOFF_SPEF_DIR)/SS.spef: $(ECO_DIR)/12_repair.odb $(ECO_DIR)/psu_eco_repair.toml
	$(SIGNOFF) run $(ECO_DIR)/psu_eco_repair.toml --only parasitics -j 8 --out $(ECO_DIR)/signoff_repair

# Threshold swaps on paths within a few ps of a miss in sign-off's view, with no new wire
# OpenROAD finds them on sign-off's extraction, and the router applies them to its database.
export PSU_SIGNOFF_SWAP_MARGIN ?= 3
$(ECO_STAMPS)/swap: $(ECO_SIGNOFF_SPEF_DIR)/SS.spef FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_stamp,$(ECO_DIR)/12_repair.def $(ECO_SIGNOFF_SPEF_DIR)/SS.spef $(ECO_SIGNOFF_SPEF_DIR)/FF.spef eco/signoff_swap.tcl $(SDC_FILES),$(PSU_SIGNOFF_SWAP_MARGIN))
$(ECO_DIR)/13_swap_list.txt: $(ECO_STAMPS)/swap
	rm -f $@
	ECO_FROM=12_repair ECO_OUT=$(ECO_DIR) ECO_SIGNOFF_SPEF_DIR=$(ECO_SIGNOFF_SPEF_DIR) ECO_SWAP_LIST=$@ \
	  openroad -no_splash -exit eco/signoff_swap.tcl > $(ECO_DIR)/reports/13_swap_list.log 2>&1
	@grep '^swap:' $(ECO_DIR)/reports/13_swap_list.log
	@grep -q '^swap: wrote' $(ECO_DIR)/reports/13_swap_list.log || { echo "swap: FAIL (see $(ECO_DIR)/reports/13_swap_list.log)"; exit 1; }
$(ECO_DIR)/13_swap.odb: THREADS := 8
$(ECO_DIR)/13_swap.odb: $(ECO_DIR)/13_swap_list.txt eco/apply_swaps.tcl
	ECO_FROM=12_repair ECO_TO=13_swap ECO_OUT=$(ECO_DIR) ECO_SWAP_LIST=$< \
	  $(PNR_CMD) -log $(ECO_DIR)/reports/13_swap.log eco/apply_swaps.tcl

# Flow gate of the change: constraints, placement, supplies, routing and slack of its final layout
# in every mode, and the markers of its last router call
eco-gate: eco-layout
	$(ECO_MAKE) $(foreach mode,$(GATE_MODES),$(ECO_DIR)/reports/gate_$(mode).log)
	python3 scripts/flow_gate.py $(foreach mode,$(GATE_MODES),--log $(mode)=$(ECO_DIR)/reports/gate_$(mode).log) \
	  --drc $(ECO_DIR)/12_repair_drc.rpt --pending signoff/pending

# Bench of the patched RTL as sign-off judges it
eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff/eco_bench

# Test command of the change in continuous integration: the change through detailed routing, its
# flow gate, the proof of its final netlist against the patched RTL, the patched bench, and the unit
# tests of the surviving mutants on the patched RTL
eco-ci: eco-gate eco-bench eco-mutant-units
	$(ECO_MAKE) equiv-final

# Sign-off of the change
# Like make signoff for release 1.1, every step runs and the target fails at the end if any failed.
# The abstract and the bump map are compared with release 1.1's.
# ECO_SIGNOFF_FLAGS gives the change's sign-off run flags of its own, such as --record for the first
# run that writes its rows of runs/signoff.csv under the release bars.
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_OWN_CHECKS := check_final clock-report hold-report power-report views-check equiv-final
ECO_NETLIST_CHECKS := reset-x scan-shift mbist-gate
eco-signoff: eco-layout
	cp $(RELEASE_DIR)/bumps.txt $(ECO_DIR)/bumps.txt
	$(ECO_MAKE) views
	@failed=""; \
	$(ECO_MAKE) eco-frozen-check || failed="$$failed eco-frozen-check"; \
	$(ECO_MAKE) signoff-run SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)" || failed="$$failed signoff-run"; \
	for target in $(ECO_OWN_CHECKS); do $(ECO_MAKE) $$target || failed="$$failed $$target"; done; \
	$(MAKE) eco-gate || failed="$$failed eco-gate"; \
	for target in $(ECO_NETLIST_CHECKS); do \
	  $(ECO_MAKE) $$target RESET_X_NETLIST=$(ECO_DIR)/9_final.v SCAN_NETLIST=$(ECO_DIR)/9_final.v \
	    MBIST_GATE_NETLIST=$(ECO_DIR)/9_final.v || failed="$$failed $$target"; \
	done; \
	$(ECO_MAKE) abstract-compare ABSTRACT_REFERENCE=$(RELEASE_DIR)/views/psu.lef ABSTRACT_CANDIDATE=$(ECO_DIR)/views/psu.lef \
	  || failed="$$failed abstract-compare"; \
	cmp $(RELEASE_DIR)/bumps.txt $(ECO_DIR)/bumps.txt || failed="$$failed bump-map"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff: the command and every own check passed"

# Unit tests on the patched RTL, and those of the surviving mutants
# Each unit test must pass on the patched RTL as it is, and each mutant's unit test must fail on
# it with the mutant's patch. The MBIST unit tests take the change's ports and fail-flag rule from
# eco/unit.patch, which also adds the test of the run start after rst_n.
ECO_UNIT_SCRIPTS := run.sh run_front.sh run_sel.sh run_bstore.sh run_lane.sh
eco-mutant-units: eco-sources
	@for script in $(ECO_UNIT_SCRIPTS); do \
	  dir=$(ECO_DIR)/unit/$${script%.sh}; rm -rf $$dir; mkdir -p $$dir; \
	  cp -r tests scripts tb model $$dir/; cp -r $(ECO_SRC)/rtl $$dir/rtl; \
	  patch -d $$dir -p1 --forward --no-backup-if-mismatch --reject-file=- < eco/unit.patch > /dev/null || exit 1; \
	  echo "eco-mutant-units: tests/unit/$$script on the patched RTL"; \
	  (cd $$dir && bash tests/unit/$$script > unit.log 2>&1) || { echo "eco-mutant-units: FAIL, $$script fails on the patched RTL (see $$dir/unit.log)"; exit 1; }; \
	done
	MUTANT_UNIT_RTL=$(ECO_SRC)/rtl bash tests/mutants/run_unit.sh $(ECO_DIR)/mutant_units

# Layout picture of the change: the cells that the start layout lacks in orange
.PHONY: eco-picture
eco-picture:
	@test -s $(ECO_DIR)/9_final.def || { echo "eco-picture: no $(ECO_DIR)/9_final.def"; exit 1; }
	$(PYTHON_KLAYOUT) scripts/layout_picture.py --def $(ECO_DIR)/9_final.def --start $(ECO_START).def \
	  $(addprefix --lef ,$(CELL_LEFS)) --out runs/psu_eco_layout.png
