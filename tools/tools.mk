# Tool commands and their options

THREADS ?= 8

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl
SLVT_PRICE ?= 0.04

# Place and route
PNR_TOOL = laypnr
PNR_CMD = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit
# The flow gate runs one mode a session, four side by side
PNR_GATE_CMD = $(PNR_TOOL) -no_splash -threads 2 -exit

# Equivalence
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real path of EQUIV_DIR with every input in its subfolder in/.
EQUIV_TOOL = eqcheck
EQUIV_BUDGET_S ?= 1800
EQUIV_REF_CMD = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) \
  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
EQUIV_HINTS = $(REPORT_DIR)/synth/hints
EQUIV_JOB_CMD = sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
  -e "s|@LIBERTY@|$$(echo $(SLOW_LIBS) | sed 's/ /, /g')|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
EQUIV_CMD = cd "$$(realpath $(EQUIV_DIR))" && rm -f report.json check.log \
  && $(EQUIV_TOOL) --config job.yaml && grep -q '"verdict":"EQUIVALENT"' report.json

# Four-state simulation of netlists
GATE_SIM_TOOL = poppy
GATE_SIM_THREADS ?= 4

# Reset check, to which the runner appends the file list and the plusargs
RESET_X_SIM_CMD = $(GATE_SIM_TOOL) sim --top psu_reset_x_tb -nospecify --timescale 1ns/1ps \
  --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) -f

# Scan shift bench, which reads its sources from a file list after -f
SCAN_SIM_CMD = $(GATE_SIM_TOOL) sim --top scan_shift_tb -nospecify --timescale 1ns/10ps \
  --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS)

# MBIST bench, run as several simulations side by side, to which the runner appends the file list
# and the plusargs. MBIST_GATE_THREADS times the runner's jobs must stay within GATE_SIM_THREADS.
MBIST_GATE_THREADS ?= 1
MBIST_GATE_SIM_CMD = $(GATE_SIM_TOOL) sim --top mbist_gate_tb -nospecify --timescale 1ns/100fs \
  --threads $(MBIST_GATE_THREADS) --build-threads $(MBIST_GATE_THREADS) -f
