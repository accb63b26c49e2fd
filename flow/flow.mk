# Layout flow of psu

include tools/tools.mk

export DESIGN_TOP := psu
export LANES ?= 2
export RESULT_DIR := build/psu
export REPORT_DIR := build/psu/reports
export THREADS

# Kit views
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT SLVT RVT
lib_set = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) $(LIB_DIR)/fakeram_256x128.lib
export SLOW_LIBS := $(strip $(call lib_set,SS))
export FAST_LIBS := $(strip $(call lib_set,FF))
export TYPICAL_LIBS := $(strip $(call lib_set,TT))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export TAP_CELL := TAPCELL_ASAP7_75t_R
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
PYTHON_KLAYOUT ?= python3

# Design sources
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
export RTL_FILES = $(RTL_SOURCES)
export SYNTH_SDC := constraints/func.sdc
export FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Floorplan settings
export PSU_UTILIZATION ?= 0.63
export PSU_GROWTH ?= 1.31
export PSU_CHANNEL ?= 10.0
export PSU_EDGE ?= 2.0
export PSU_MIN_GAP ?= 2.0
export PSU_HALO_X ?= 1.0
export PSU_HALO_Y ?= 2.0
# Outline height frozen at RTL freeze, in um; the width is twice the height
export PSU_HEIGHT ?= 182.79

# Power grid settings
export PSU_MESH_PITCH ?= 6.0
export PSU_MESH_WIDTH ?= 1.6
export PSU_M5_PITCH ?= 2.7
export PSU_M7_PITCH ?= 10.8
# Width of the logic centre's east side, in um, whose M5 straps stay at the base pitch
export PSU_CENTRE_SPARSE ?= 60.0

# Placement settings
export PSU_CHAINS ?= 32
export PSU_FENCE ?= 4.0
export PSU_DENSITY ?= 0.70
# Depth of the channel heads that hold the SRAM wrappers' fail flops, and of the blocked south
# channel mouths, in um
export PSU_FAIL_HEAD ?= 10.0
export PSU_MOUTH ?= 20.0
# Width and height of the read-bus register's region about mid-height, in um
export PSU_BUS_REGION ?= 20.0
export PSU_BUS_HEIGHT ?= 40.0
# Width and height of the write-back aligner's region about mid-height, in um
export PSU_ALIGN_REGION ?= 40.0
export PSU_ALIGN_HEIGHT ?= 60.0
# Depth in gates of the aligner's input cones that join its region
export PSU_ALIGN_LEVELS ?= 12

# Clock tree settings
export PSU_CTS_SKEW ?= 30
export PSU_SRAM_HOLD_MARGIN ?= 15
# Hold margin of the repairs before routing, in ps; below 0 so that no end that meets hold is padded
export PSU_HOLD_MARGIN_EARLY ?= -1
# Longest wire from a tree buffer to a macro's clock gate without a buffer of its own, in um
export PSU_CLOCK_REACH ?= 20
# Clock-pin slew that the tree stage aims at on estimated wires at SS, in ps, and the reach in um
# within which far clock loads share one new buffer
export PSU_CTS_CLOCK_SLEW ?= 55
export PSU_CLOCK_GROUP ?= 30
# Largest distance of a port register's clock arrival from the mean that the tree stage leaves, and
# how far a port register may be moved to another leaf for it, in ps and um
export PSU_PORT_SKEW_AIM ?= 20
export PSU_PORT_REACH ?= 40

# Global route settings
# Capacity kept back per layer beyond the obstructions that the global router counts itself
export PSU_GRT_ADJUST ?= M2 0.5 M3 0.3 M4 0.2 M5 0.3 M6 0.0 M7 0.3

# ECO settings
# Setup slack that each post-route round repairs to, in ps
export PSU_ECO_SETUP_MARGIN ?= 0
# Hold slack that each post-route round repairs to, and the bare hold slack that a chain of hold
# buffers must keep to be taken out, in ps. Any margin of 0 or more also pads the ends that meet
# hold narrowly, which put 1,420 buffers on ends that met hold in a trial; just under 0 pads none.
export PSU_ECO_HOLD_MARGIN ?= -0.01
# Hold slack that the third, repair-only round pads to, in ps. Sign-off's extraction of layout 29f
# read a scan link 2.1 ps worse than the flow's (-0.4 ps against +1.7 ps at FF).
export PSU_ECO_LAST_HOLD_MARGIN ?= 2.5
export PSU_ECO_HOLD_KEEP ?= 5
# Hold uncertainty in ps that the ECO repairs add at the macro clock pins to the constraints' 8 ps
export PSU_ECO_MACRO_HOLD_MARGIN ?= 10
# Setup slack at the slow corner that a cell swapped from SLVT to LVT, or from LVT to RVT, must
# keep, in ps
export PSU_VT_SWAP_MARGIN ?= 15
export PSU_RVT_SWAP_MARGIN ?= 15
# Setup slack at the slow corner that a cell sized down must keep, and the slowest output edge
# that it may give, in ps
export PSU_DOWNSIZE_MARGIN ?= 25
export PSU_DOWNSIZE_SLEW ?= 80

# Drop trial settings
export PSU_PEAK_MW ?= 120
export PSU_SUPPLY_V ?= 0.7
OPENROAD_CMD = openroad -no_splash -threads $(THREADS) -exit

# Checkpoints
export SYNTH_NETLIST := $(RESULT_DIR)/1_synth.v
STAMPS := $(RESULT_DIR)/stamps

# Content stamps
# A stage reruns only when the content of its inputs changes. Each stamp is rewritten on every call
# but keeps its date unless the digest of its inputs differs.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE synth floorplan scan pdn place cts groute route eco final ir_trial picture density-map check_floorplan
FORCE:

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(LANES) $(SLVT_PRICE) $(SLOW_LIBS))
$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(REPORT_DIR)/synth
	REPORT_DIR=$(REPORT_DIR)/synth SLVT_PRICE=$(SLVT_PRICE) bash -o pipefail -c '$(SYNTH_CMD) 2>&1 | tee $(REPORT_DIR)/1_synth.log'
	@test -s $@

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) flow/floorplan.tcl flow/common.tcl,$(PSU_UTILIZATION) $(PSU_GROWTH) $(PSU_CHANNEL) $(PSU_EDGE) $(PSU_MIN_GAP) $(PSU_HALO_X) $(PSU_HALO_Y) $(PSU_HEIGHT) $(PSU_M5_PITCH))
$(RESULT_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(PNR_CMD) -log $(REPORT_DIR)/2_floorplan.log flow/floorplan.tcl

$(STAMPS)/scan: $(RESULT_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/2_floorplan.def flow/scan.tcl flow/common.tcl,)
$(RESULT_DIR)/2_scan.odb: $(STAMPS)/scan
	$(PNR_CMD) -log $(REPORT_DIR)/2_scan.log flow/scan.tcl

$(STAMPS)/pdn: $(RESULT_DIR)/2_scan.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/2_scan.def flow/pdn.tcl flow/common.tcl,$(PSU_MESH_PITCH) $(PSU_MESH_WIDTH) $(PSU_M5_PITCH) $(PSU_M7_PITCH) $(PSU_CENTRE_SPARSE))
$(RESULT_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(PNR_CMD) -log $(REPORT_DIR)/3_pdn.log flow/pdn.tcl

$(STAMPS)/place: $(RESULT_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/3_pdn.def flow/place.tcl flow/common.tcl $(SDC_FILES),$(PSU_CHAINS) $(PSU_FENCE) $(PSU_DENSITY) $(PSU_HALO_X) $(PSU_FAIL_HEAD) $(PSU_MOUTH) $(PSU_BUS_REGION) $(PSU_BUS_HEIGHT) $(PSU_ALIGN_REGION) $(PSU_ALIGN_HEIGHT) $(PSU_ALIGN_LEVELS))
$(RESULT_DIR)/4_place.odb: $(STAMPS)/place
	$(PNR_CMD) -log $(REPORT_DIR)/4_place.log flow/place.tcl

# The tree and the route trial run at 8 threads whatever the caller sets.
$(STAMPS)/cts: $(RESULT_DIR)/4_place.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/4_place.def flow/cts.tcl flow/clock_slew.tcl flow/common.tcl $(SDC_FILES),$(PSU_CTS_SKEW) $(PSU_SRAM_HOLD_MARGIN) $(PSU_HOLD_MARGIN_EARLY) $(PSU_CLOCK_REACH) $(PSU_CTS_CLOCK_SLEW) $(PSU_CLOCK_GROUP) $(PSU_PORT_SKEW_AIM) $(PSU_PORT_REACH))
$(RESULT_DIR)/5_cts.odb: THREADS := 8
$(RESULT_DIR)/5_cts.odb: $(STAMPS)/cts
	$(PNR_CMD) -log $(REPORT_DIR)/5_cts.log flow/cts.tcl

$(STAMPS)/groute: $(RESULT_DIR)/5_cts.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/5_cts.def flow/groute.tcl flow/common.tcl $(SDC_FILES),$(PSU_GRT_ADJUST) $(PSU_HOLD_MARGIN_EARLY))
$(RESULT_DIR)/6_groute.odb: THREADS := 8
$(RESULT_DIR)/6_groute.odb: $(STAMPS)/groute
	$(PNR_CMD) -log $(REPORT_DIR)/6_groute.log flow/groute.tcl

# Detailed routing runs at 8 threads whatever the caller sets, since the router's result depends
# on its thread count.
$(STAMPS)/route: $(RESULT_DIR)/6_groute.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/6_groute.def flow/route.tcl flow/common.tcl,)
$(RESULT_DIR)/7_route.odb: THREADS := 8
$(RESULT_DIR)/7_route.odb: $(STAMPS)/route
	$(PNR_CMD) -log $(REPORT_DIR)/7_route.log flow/route.tcl

$(RESULT_DIR)/7_route.spef: $(RESULT_DIR)/7_route.odb flow/extract.tcl
	EXTRACT_STAGE=7_route $(PNR_CMD) -log $(REPORT_DIR)/7_route_extract.log flow/extract.tcl

$(STAMPS)/eco: $(RESULT_DIR)/7_route.spef FORCE
	$(call content_stamp,$(RESULT_DIR)/7_route.def $(RESULT_DIR)/7_route.spef flow/eco.tcl flow/clock_slew.tcl flow/common.tcl $(SDC_FILES),$(PSU_ECO_SETUP_MARGIN) $(PSU_ECO_HOLD_MARGIN) $(PSU_ECO_MACRO_HOLD_MARGIN) $(PSU_ECO_HOLD_KEEP) $(PSU_VT_SWAP_MARGIN) $(PSU_RVT_SWAP_MARGIN) $(PSU_DOWNSIZE_MARGIN) $(PSU_DOWNSIZE_SLEW) $(PSU_CLOCK_GROUP))
$(RESULT_DIR)/8_eco.odb: THREADS := 8
$(RESULT_DIR)/8_eco.odb: $(STAMPS)/eco
	ECO_FROM=7_route ECO_TO=8_eco ECO_RECOVER=1 $(PNR_CMD) -log $(REPORT_DIR)/8_eco.log flow/eco.tcl

$(RESULT_DIR)/8_eco.spef: $(RESULT_DIR)/8_eco.odb flow/extract.tcl
	EXTRACT_STAGE=8_eco $(PNR_CMD) -log $(REPORT_DIR)/8_eco_extract.log flow/extract.tcl

$(STAMPS)/eco2: $(RESULT_DIR)/8_eco.spef FORCE
	$(call content_stamp,$(RESULT_DIR)/8_eco.def $(RESULT_DIR)/8_eco.spef flow/eco.tcl flow/clock_slew.tcl flow/common.tcl $(SDC_FILES),$(PSU_ECO_SETUP_MARGIN) $(PSU_ECO_HOLD_MARGIN) $(PSU_ECO_MACRO_HOLD_MARGIN) $(PSU_ECO_HOLD_KEEP) $(PSU_VT_SWAP_MARGIN) $(PSU_RVT_SWAP_MARGIN) $(PSU_DOWNSIZE_MARGIN) $(PSU_DOWNSIZE_SLEW) $(PSU_CLOCK_GROUP))
$(RESULT_DIR)/8_eco2.odb: THREADS := 8
$(RESULT_DIR)/8_eco2.odb: $(STAMPS)/eco2
	ECO_FROM=8_eco ECO_TO=8_eco2 ECO_RECOVER=1 $(PNR_CMD) -log $(REPORT_DIR)/8_eco2.log flow/eco.tcl

$(RESULT_DIR)/8_eco2.spef: $(RESULT_DIR)/8_eco2.odb flow/extract.tcl
	EXTRACT_STAGE=8_eco2 $(PNR_CMD) -log $(REPORT_DIR)/8_eco2_extract.log flow/extract.tcl

# Third round: repairs only
$(STAMPS)/eco3: $(RESULT_DIR)/8_eco2.spef FORCE
	$(call content_stamp,$(RESULT_DIR)/8_eco2.def $(RESULT_DIR)/8_eco2.spef flow/eco.tcl flow/clock_slew.tcl flow/common.tcl $(SDC_FILES),$(PSU_ECO_SETUP_MARGIN) $(PSU_ECO_LAST_HOLD_MARGIN) $(PSU_ECO_MACRO_HOLD_MARGIN) $(PSU_ECO_HOLD_KEEP) $(PSU_CLOCK_GROUP))
$(RESULT_DIR)/8_eco3.odb: THREADS := 8
$(RESULT_DIR)/8_eco3.odb: $(STAMPS)/eco3
	ECO_FROM=8_eco2 ECO_TO=8_eco3 ECO_RECOVER=0 PSU_ECO_HOLD_MARGIN=$(PSU_ECO_LAST_HOLD_MARGIN) \
	  $(PNR_CMD) -log $(REPORT_DIR)/8_eco3.log flow/eco.tcl

# Final database and netlist, from the third ECO round unless FINAL_FROM names another routed stage
export FINAL_FROM ?= 8_eco3
$(STAMPS)/final: $(RESULT_DIR)/$(FINAL_FROM).odb FORCE
	$(call content_stamp,$(RESULT_DIR)/$(FINAL_FROM).def flow/final.tcl,$(FINAL_FROM))
$(RESULT_DIR)/9_final.odb: $(STAMPS)/final
	$(PNR_CMD) -log $(REPORT_DIR)/9_final.log flow/final.tcl

# GDS merge with the kit's cell layouts; the SRAM model has no layout and stays an abstract
$(RESULT_DIR)/9_final.gds: $(RESULT_DIR)/9_final.odb scripts/def2gds.py
	$(PYTHON_KLAYOUT) scripts/def2gds.py --def $(RESULT_DIR)/9_final.def --top $(DESIGN_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram*' --out $@

$(RESULT_DIR)/9_final.spef: $(RESULT_DIR)/9_final.odb flow/extract.tcl
	EXTRACT_STAGE=9_final $(PNR_CMD) -log $(REPORT_DIR)/9_final_extract.log flow/extract.tcl

# Flow gate of continuous integration: constraints, placement, supplies, routing and slack of the
# final layout in every mode, then the router's markers against signoff/pending
GATE_MODES := func shift capture mbist
GATE_LOGS := $(foreach mode,$(GATE_MODES),$(REPORT_DIR)/gate_$(mode).log)
.PHONY: gate
$(REPORT_DIR)/gate_%.log: $(RESULT_DIR)/9_final.spef flow/gate.tcl
	-GATE_MODE=$* $(PNR_GATE_CMD) -log $@ flow/gate.tcl > /dev/null
gate: $(GATE_LOGS)
	python3 scripts/flow_gate.py $(foreach mode,$(GATE_MODES),--log $(mode)=$(REPORT_DIR)/gate_$(mode).log) \
	  --drc $(REPORT_DIR)/$(if $(filter 8_eco%,$(FINAL_FROM)),$(FINAL_FROM),7_route)_drc.rpt --pending signoff/pending

$(STAMPS)/ir_trial: $(RESULT_DIR)/4_place.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/4_place.def $(RESULT_DIR)/bumps.txt flow/ir_trial.tcl,$(PSU_PEAK_MW) $(PSU_SUPPLY_V))
$(REPORT_DIR)/ir_trial.rpt: $(STAMPS)/ir_trial
	$(OPENROAD_CMD) -log $(REPORT_DIR)/ir_trial.log flow/ir_trial.tcl

synth: $(SYNTH_NETLIST)
floorplan: $(RESULT_DIR)/2_floorplan.odb
scan: $(RESULT_DIR)/2_scan.odb
pdn: $(RESULT_DIR)/3_pdn.odb
place: $(RESULT_DIR)/4_place.odb
cts: $(RESULT_DIR)/5_cts.odb
groute: $(RESULT_DIR)/6_groute.odb
route: $(RESULT_DIR)/7_route.odb
eco: $(RESULT_DIR)/8_eco3.odb
final: $(RESULT_DIR)/9_final.odb $(RESULT_DIR)/9_final.gds
ir_trial: $(REPORT_DIR)/ir_trial.rpt

# Floorplan, scan, utilization and SLVT rules on the placed and on the final design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
  --channel $(PSU_CHANNEL) --halo-x $(PSU_HALO_X) --halo-y $(PSU_HALO_Y) --utilization $(PSU_UTILIZATION) \
  --chain-count $(PSU_CHAINS) --top-layer M7 --slvt-max 0.25
.PHONY: check_final
check_floorplan: $(RESULT_DIR)/4_place.odb
	$(CHECK_FLOORPLAN) --def $(RESULT_DIR)/4_place.def
check_final: $(RESULT_DIR)/9_final.odb
	$(CHECK_FLOORPLAN) --def $(RESULT_DIR)/9_final.def

# Density map of the final layout, kept with the run records
density-map: $(RESULT_DIR)/psu.png
$(RESULT_DIR)/psu.png: $(RESULT_DIR)/9_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD) flow/picture.tcl

# Picture of the final layout
# Like the clock report, it never starts the layout flow, and a missing DEF fails it.
PICTURE ?= runs/psu_layout.png
picture:
	@test -s $(RESULT_DIR)/9_final.def || { echo "picture: no $(RESULT_DIR)/9_final.def"; exit 1; }
	$(PYTHON_KLAYOUT) scripts/layout_picture.py --def $(RESULT_DIR)/9_final.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --out $(PICTURE)

# Equivalence of the placed netlist with the RTL
# EQUIV_STAGE names the checkpoint whose netlist is checked, the placement by default. A copy of the
# netlist without its scan outputs is checked with scan_en held low. The reference and the synthesis
# hints are written fresh into EQUIV_DIR/in on every run, and a run passes only on a full proof.
export EQUIV_STAGE ?= 4_place
EQUIV_DIR ?= $(RESULT_DIR)/equiv/$(EQUIV_STAGE)
export EQUIV_NETLIST = $(EQUIV_DIR)/in/netlist.v
export SCAN_OUTPUTS := scan_out

.PHONY: equiv
$(EQUIV_NETLIST): $(RESULT_DIR)/$(EQUIV_STAGE).odb flow/netlist.tcl flow/common.tcl
	@mkdir -p $(dir $@)
	$(PNR_CMD) -log $(REPORT_DIR)/$(EQUIV_STAGE)_netlist.log flow/netlist.tcl
	@test -s $@

equiv: $(EQUIV_NETLIST)
	@echo "equiv: writing the reference from the RTL"
	rm -f $(EQUIV_DIR)/in/ref.v
	$(EQUIV_REF_CMD)
	@test -s $(EQUIV_DIR)/in/ref.v
	@echo "equiv: copying the synthesis hints"
	rm -rf $(EQUIV_DIR)/in/hints
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	$(EQUIV_JOB_CMD)
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL"
	@start=$$(date +%s); \
	if $(EQUIV_CMD); then \
	  echo "equiv: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "equiv: FAIL, no full proof (see $(EQUIV_DIR)/check.log)"; exit 1; \
	fi

# Reset check of a netlist in four states, the synthesized one unless RESET_X_NETLIST names another
# RESET_X_ARGS passes plusargs to the bench, for example +reset=x to see the check fail.
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_DIR ?= build/gates/reset_x
RESET_X_ARGS ?=

.PHONY: reset-x
reset-x: $(RESET_X_NETLIST)
	python3 tests/gate/run_reset_x.py --sim "$(RESET_X_SIM_CMD)" --netlist $(RESET_X_NETLIST) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --out $(RESET_X_DIR) $(RESET_X_ARGS)

# Scan shift simulation of the placed netlist
# The chains are traced from the netlist itself rather than from the stitching script, so a wrong
# link fails the trace or the simulation. SCAN_NETLIST can name any other netlist of the block.
SCAN_NETLIST ?= $(RESULT_DIR)/$(EQUIV_STAGE).v
SCAN_DIR ?= build/scan_shift

.PHONY: scan-shift
$(RESULT_DIR)/$(EQUIV_STAGE).v: $(EQUIV_NETLIST)
	@test -s $@

scan-shift: $(SCAN_NETLIST)
	SCAN_SIM_CMD='$(SCAN_SIM_CMD)' FLOW_HOME=$(FLOW_HOME) bash tests/gate/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR)

# MBIST through the TAP on the final netlist, or on the one that MBIST_GATE_NETLIST names
# The netlist is no prerequisite, so this check never starts the layout flow. The runner fails
# on a missing netlist. MBIST_GATE_ARGS passes options to the runner, for example
# --expect group0=4 to see the check fail.
MBIST_GATE_NETLIST ?= $(RESULT_DIR)/9_final.v
MBIST_GATE_DIR ?= build/gates/mbist_gate/$(basename $(notdir $(MBIST_GATE_NETLIST)))
# A simulation of one thread was seen to keep a second one busy, so two run side by side.
MBIST_GATE_JOBS ?= 2
MBIST_GATE_ARGS ?=

.PHONY: mbist-gate
mbist-gate:
	python3 tests/gate/run_mbist_gate.py --sim "$(MBIST_GATE_SIM_CMD)" --netlist $(MBIST_GATE_NETLIST) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --out $(MBIST_GATE_DIR) --jobs $(MBIST_GATE_JOBS) $(MBIST_GATE_ARGS)

# Clock tree report at every corner and mode
# Each corner and mode is timed in a session of its own and writes its rows, which are checked before
# the report is assembled, so a missing or unreadable row fails it. The functional mode gives the
# insertion delays and the slew, the other modes the slew alone. The report fails where a clock pin
# is over the corner's limit in any mode. The checkpoint is no prerequisite, so the report never
# starts the layout flow, and a missing checkpoint or SPEF fails it.
export CLOCK_STAGE ?= 9_final
# Clock-pin slew limit at the typical corner, in ps (the kit's 60 ps bar); SS and FF take the
# constraints' clock-path limit
export PSU_CLOCK_SLEW_PS ?= 60
export CLOCK_ROW_DIR := build/views/clock
CLOCK_CORNERS := slow typical fast
CLOCK_MODES := func shift capture mbist
CLOCK_GROUPS := sram bus port lane ctb bstore other registers

.PHONY: clock-report
clock-report: private THREADS := 4
clock-report:
	@test -s $(RESULT_DIR)/$(CLOCK_STAGE).odb || { echo "clock-report: no $(RESULT_DIR)/$(CLOCK_STAGE).odb"; exit 1; }
	@mkdir -p $(CLOCK_ROW_DIR) $(REPORT_DIR)
	rm -f $(REPORT_DIR)/clock_tree.rpt $(CLOCK_ROW_DIR)/*.row
	@for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  echo "clock-report: timing $(RESULT_DIR)/$(CLOCK_STAGE).odb at $$corner in $$mode"; \
	  CLOCK_CORNER=$$corner CLOCK_MODE=$$mode $(PNR_CMD) -log $(REPORT_DIR)/clock_tree_$${corner}_$$mode.log \
	    flow/clock_report.tcl || exit 1; \
	done; done
	@for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  awk -v corner=$$corner -v mode=$$mode -v groups='$(CLOCK_GROUPS)' ' \
	    BEGIN { count = (mode == "func") ? split(groups, names, " ") : 0; for (i = 1; i <= count; i++) wanted[names[i]] = 1 } \
	    $$1 != corner { bad = bad "\n  " $$0; next } \
	    $$2 == "slew" && $$3 == mode && $$4 == "worst" && $$5 ~ /^[0-9.]+$$/ && $$(NF-7) ~ /^[0-9]+$$/ { slew++; next } \
	    mode == "func" && $$2 == "note" { note++; next } \
	    NF == 9 && ($$3 in wanted) && !($$3 in seen) && $$4 ~ /^[0-9]+$$/ && $$5 $$6 $$7 $$8 $$9 ~ /^[-0-9.]+$$/ { seen[$$3] = 1; rows++; next } \
	    { bad = bad "\n  " $$0 } \
	    END { if (bad != "" || rows != count || slew != 1 || note != (mode == "func")) { \
	      printf "clock-report: %s %s rows unreadable or incomplete (%d of %d groups)%s\n", corner, mode, rows, count, bad; exit 1 } }' \
	    $(CLOCK_ROW_DIR)/$$corner.$$mode.row || exit 1; \
	done; done
	@{ echo "Clock tree of $(RESULT_DIR)/$(CLOCK_STAGE).odb: clk insertion delay in ps, late rising arrival at the clock pins"; \
	  echo "with the functional SDC's derates. Wires: spef (extracted) or groute (estimated from the global routes)."; \
	  echo "Each clock pin counts in the first group that takes it: sram (the macros' clock pins), bus (u_ant),"; \
	  echo "port (D from a timed input port, or Q to a timed output port), lane (u_lane), ctb and bstore (the"; \
	  echo "registers of the u_ctb and u_bstore SRAM wrappers), other. registers counts every register, SRAMs aside."; \
	  echo "Skew is the spread of a group's arrivals, and offset its mean less the mean of all registers."; \
	  echo "Slew rows count every pin of the clk and tck trees in each mode against the corner's limit."; \
	  echo ""; \
	  printf '%-8s %-6s %-10s %6s %7s %7s %7s %6s %7s\n' corner wires group pins min mean max skew offset; \
	  for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	    cat $(CLOCK_ROW_DIR)/$$corner.$$mode.row || exit 1; \
	  done; done; \
	} > $(REPORT_DIR)/clock_tree.rpt.new
	mv $(REPORT_DIR)/clock_tree.rpt.new $(REPORT_DIR)/clock_tree.rpt
	@cat $(REPORT_DIR)/clock_tree.rpt
	@over=$$(awk '$$2 == "slew" && $$(NF-7) > 0 { print "  " $$0 }' $(REPORT_DIR)/clock_tree.rpt); \
	if [ -n "$$over" ]; then echo "clock-report: FAIL, clock pins over the limit:"; echo "$$over"; \
	  echo "(pins in $(REPORT_DIR)/clock_tree_<corner>.rpt)"; exit 1; fi; \
	echo "clock-report: PASS, every clock pin within its corner's limit in every mode"

# Hold buffers by the endpoints that they drive
# HOLD_STAGE names a routed checkpoint with its SPEF, the final one by default. Like the clock
# report, it never starts the layout flow, and a missing checkpoint or SPEF fails it. Beside the
# report it writes hold_buffers.tsv, every hold buffer with its chain's class, which the power
# report reads.
export HOLD_STAGE ?= 9_final

.PHONY: hold-report
hold-report: private THREADS := 4
hold-report:
	@test -s $(RESULT_DIR)/$(HOLD_STAGE).odb || { echo "hold-report: no $(RESULT_DIR)/$(HOLD_STAGE).odb"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/hold_buffers.rpt $(REPORT_DIR)/hold_buffers.tsv
	@echo "hold-report: reading $(RESULT_DIR)/$(HOLD_STAGE).odb"
	$(PNR_CMD) -log $(REPORT_DIR)/hold_buffers.log flow/hold_report.tcl
	@test -s $(REPORT_DIR)/hold_buffers.rpt || { echo "hold-report: no report, see $(REPORT_DIR)/hold_buffers.log"; exit 1; }
	@test -s $(REPORT_DIR)/hold_buffers.tsv || { echo "hold-report: no buffer table, see $(REPORT_DIR)/hold_buffers.log"; exit 1; }
	@cat $(REPORT_DIR)/hold_buffers.rpt

# SRAM clock lead and timing
# Each macro's clock lead over the register that launches its worst hold path, the launch delay, and
# the hold slack into the macro and the setup slack into and out of it, at FF and SS. Like the
# clock report, it never starts the layout flow, and a missing checkpoint or SPEF fails it.
.PHONY: macro-report
macro-report: private THREADS := 4
macro-report:
	@mkdir -p $(REPORT_DIR)
	@for corner in fast slow; do \
	  MACRO_CORNER=$$corner $(PNR_CMD) -log $(REPORT_DIR)/macro_timing_$$corner.log flow/macro_report.tcl || exit 1; \
	  cat $(REPORT_DIR)/macro_timing_$$corner.rpt; \
	done

# Hand-off views
# The abstract, netlist, SPEF and SDC come from one session, and each corner's timing model from a
# session of its own that reads that SPEF. Like the clock report, they never start the layout flow.
export VIEWS_STAGE ?= 9_final
export VIEWS_DIR ?= $(RESULT_DIR)/views
export VIEWS_SCRATCH ?= build/views

.PHONY: views
views: private THREADS := 4
views:
	@test -s $(RESULT_DIR)/$(VIEWS_STAGE).odb || { echo "views: no $(RESULT_DIR)/$(VIEWS_STAGE).odb"; exit 1; }
	@mkdir -p $(VIEWS_SCRATCH) $(VIEWS_DIR) $(REPORT_DIR)
	@for part in abstract $(CLOCK_CORNERS); do \
	  echo "views: writing $$part from $(VIEWS_STAGE) into $(VIEWS_DIR)"; \
	  VIEWS_PART=$$part $(PNR_CMD) -log $(REPORT_DIR)/views_$$part.log flow/views.tcl || exit 1; \
	done
	@cat $(REPORT_DIR)/views_abstract.rpt $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/views_$(corner).rpt)

# Abstract against a release
# The SoC's floorplan and grid are drawn on a released abstract, so a later release must keep its
# outline, pins and supply pins. ABSTRACT_REFERENCE names that release's LEF and has no default.
# The obstructions change with the layout under the pins and are only counted.
ABSTRACT_CANDIDATE ?= $(VIEWS_DIR)/psu.lef

.PHONY: abstract-compare
abstract-compare:
	@test -n "$(strip $(ABSTRACT_REFERENCE))" || { echo "abstract-compare: set ABSTRACT_REFERENCE to the released abstract (LEF)"; exit 1; }
	python3 scripts/compare_abstract.py --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_CANDIDATE) --macro $(DESIGN_TOP)

# Consumer check of the views
# A small top reads the views as a SoC would, places the block, routes a few of its pins and times
# one path into and one out of the model at each corner. The first session places and routes, and
# each corner is timed in a session of its own. The bump step then holds every landing of the bump
# map to the abstract's supply pins. The last step joins their sections into one report and fails
# on a missing section or a failed step, so a session that stops early still shows there.
VIEWS_CHECK_TOP := tests/views/views_top.v
VIEWS_CHECK_SDC := tests/views/views_top.sdc
export VIEWS_CHECK_BUMPS ?= $(RESULT_DIR)/bumps.txt

.PHONY: views-check
views-check: private THREADS := 4
views-check:
	@mkdir -p $(VIEWS_SCRATCH)/check $(REPORT_DIR)
	@rm -f $(VIEWS_SCRATCH)/check/*.section
	@status=0; for part in build $(CLOCK_CORNERS) bumps summary; do \
	  echo "views-check: $$part"; \
	  if [ $$part = bumps ]; then \
	    python3 scripts/check_bumps.py --lef $(VIEWS_DIR)/psu.lef --macro $(DESIGN_TOP) --bumps $(VIEWS_CHECK_BUMPS) \
	      --section $(VIEWS_SCRATCH)/check/bumps.section > $(REPORT_DIR)/views_check_bumps.log 2>&1 || status=1; \
	    cat $(REPORT_DIR)/views_check_bumps.log; \
	    continue; \
	  fi; \
	  VIEWS_CHECK_PART=$$part VIEWS_CHECK_CORNERS="$(CLOCK_CORNERS)" VIEWS_CHECK_TOP=$(VIEWS_CHECK_TOP) \
	    VIEWS_CHECK_SDC=$(VIEWS_CHECK_SDC) $(PNR_CMD) -log $(REPORT_DIR)/views_check_$$part.log \
	    flow/views_check.tcl || status=1; \
	done; exit $$status

# SRAM access rates in the workload run
SRAM_ACCESS := build/power/sram_access.json

.PHONY: sram-access
sram-access: $(SRAM_ACCESS)
$(SRAM_ACCESS): $(RTL_SOURCES) tb/psu_tb.sv $(wildcard tests/cases/workload/*) tests/power/sram_access.sv tests/power/sram_access.py
	python3 tests/power/sram_access.py --out $@

# Per-rail power and drop of a sign-off run, and its power by class of cell
# POWER_RUN names the output folder of a run that held the power and ir checks. HOLD_TABLE is the
# hold report's table of the same layout, which gives each hold buffer its class; make signoff runs
# hold-report before this target.
POWER_RUN ?= build/signoff/psu
HOLD_TABLE ?= $(REPORT_DIR)/hold_buffers.tsv

.PHONY: power-report
power-report: $(SRAM_ACCESS)
	python3 scripts/power_report.py --run $(POWER_RUN) --access $(SRAM_ACCESS) --limits signoff/psu.limits.toml \
	  --supply $(PSU_SUPPLY_V) --out $(REPORT_DIR)/power_ir.rpt
	python3 scripts/power_classes.py --run $(POWER_RUN) --hold $(HOLD_TABLE) --out $(REPORT_DIR)/power_classes.rpt
