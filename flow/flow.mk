# Layout flow of psu

include tools/tools.mk

export DESIGN_TOP := psu
export LANES ?= 4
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

# Design sources
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
export RTL_FILES = $(RTL_SOURCES)
export SYNTH_SDC := constraints/func.sdc
export FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Floorplan settings
export PSU_UTILIZATION ?= 0.63
export PSU_GROWTH ?= 1.25
export PSU_CHANNEL ?= 10.0
export PSU_EDGE ?= 2.0
export PSU_MIN_GAP ?= 2.0
export PSU_HALO_X ?= 1.0
export PSU_HALO_Y ?= 2.0

# Power grid settings
export PSU_MESH_PITCH ?= 6.0
export PSU_MESH_WIDTH ?= 1.6
export PSU_M5_PITCH ?= 2.7
export PSU_M7_PITCH ?= 10.8

# Placement settings
export PSU_CHAINS ?= 32
export PSU_FENCE ?= 4.0
export PSU_DENSITY ?= 0.70
# Depth of the channel heads that hold the SRAM wrappers' fail flops, and of the blocked south
# channel mouths, in um
export PSU_FAIL_HEAD ?= 10.0
export PSU_MOUTH ?= 20.0

# Clock tree settings
export PSU_CTS_SKEW ?= 30
export PSU_SRAM_HOLD_MARGIN ?= 10

# Global route settings
# Capacity kept back per layer, from the congestion of the first trial
export PSU_GRT_ADJUST ?= M2 0.5 M3 0.3 M4 0.2 M5 0.3 M6 0.3 M7 0.3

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

.PHONY: FORCE synth floorplan scan pdn place cts groute ir_trial picture check_floorplan
FORCE:

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(LANES) $(SLVT_PRICE) $(SLOW_LIBS))
$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(REPORT_DIR)/synth
	REPORT_DIR=$(REPORT_DIR)/synth SLVT_PRICE=$(SLVT_PRICE) bash -o pipefail -c '$(SYNTH_CMD) 2>&1 | tee $(REPORT_DIR)/1_synth.log'
	@test -s $@

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) flow/floorplan.tcl flow/common.tcl,$(PSU_UTILIZATION) $(PSU_GROWTH) $(PSU_CHANNEL) $(PSU_EDGE) $(PSU_MIN_GAP) $(PSU_HALO_X) $(PSU_HALO_Y))
$(RESULT_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(PNR_CMD) -log $(REPORT_DIR)/2_floorplan.log flow/floorplan.tcl

$(STAMPS)/scan: $(RESULT_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/2_floorplan.def flow/scan.tcl flow/common.tcl,)
$(RESULT_DIR)/2_scan.odb: $(STAMPS)/scan
	$(PNR_CMD) -log $(REPORT_DIR)/2_scan.log flow/scan.tcl

$(STAMPS)/pdn: $(RESULT_DIR)/2_scan.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/2_scan.def flow/pdn.tcl flow/common.tcl,$(PSU_MESH_PITCH) $(PSU_MESH_WIDTH) $(PSU_M5_PITCH) $(PSU_M7_PITCH))
$(RESULT_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(PNR_CMD) -log $(REPORT_DIR)/3_pdn.log flow/pdn.tcl

$(STAMPS)/place: $(RESULT_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/3_pdn.def flow/place.tcl flow/common.tcl $(SDC_FILES),$(PSU_CHAINS) $(PSU_FENCE) $(PSU_DENSITY) $(PSU_HALO_X) $(PSU_FAIL_HEAD) $(PSU_MOUTH))
$(RESULT_DIR)/4_place.odb: $(STAMPS)/place
	$(PNR_CMD) -log $(REPORT_DIR)/4_place.log flow/place.tcl

# The tree and the route trial run at 8 threads whatever the caller sets.
$(STAMPS)/cts: $(RESULT_DIR)/4_place.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/4_place.def flow/cts.tcl flow/common.tcl $(SDC_FILES),$(PSU_CTS_SKEW) $(PSU_SRAM_HOLD_MARGIN))
$(RESULT_DIR)/5_cts.odb: THREADS := 8
$(RESULT_DIR)/5_cts.odb: $(STAMPS)/cts
	$(PNR_CMD) -log $(REPORT_DIR)/5_cts.log flow/cts.tcl

$(STAMPS)/groute: $(RESULT_DIR)/5_cts.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/5_cts.def flow/groute.tcl flow/common.tcl $(SDC_FILES),$(PSU_GRT_ADJUST))
$(RESULT_DIR)/6_groute.odb: THREADS := 8
$(RESULT_DIR)/6_groute.odb: $(STAMPS)/groute
	$(PNR_CMD) -log $(REPORT_DIR)/6_groute.log flow/groute.tcl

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
ir_trial: $(REPORT_DIR)/ir_trial.rpt

# Floorplan and scan rules on the placed design
check_floorplan: $(RESULT_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --def $(RESULT_DIR)/4_place.def $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  --channel $(PSU_CHANNEL) --halo-x $(PSU_HALO_X) --halo-y $(PSU_HALO_Y) --utilization $(PSU_UTILIZATION) \
	  --chain-count $(PSU_CHAINS) --top-layer M7

# Picture of the placed layout
picture: $(RESULT_DIR)/psu.png
$(RESULT_DIR)/psu.png: $(RESULT_DIR)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD) flow/picture.tcl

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

# Reset check of the synthesized netlist in four states
# RESET_X_ARGS passes plusargs to the bench, for example +reset=x to see the check fail.
RESET_X_DIR ?= build/gates/reset_x
RESET_X_ARGS ?=

.PHONY: reset-x
reset-x: $(SYNTH_NETLIST)
	python3 tests/gate/run_reset_x.py --sim "$(RESET_X_SIM_CMD)" --netlist $(SYNTH_NETLIST) \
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
