# Tool commands and their options

THREADS ?= 8

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl
SLVT_PRICE ?= 0.04

# Place and route
PNR_TOOL = laypnr
PNR_CMD = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit
