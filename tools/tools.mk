# Synthesis and layout tools, included by the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
# the flow's steps that use the layout tool's own commands
export LAYOUT_HOOKS := tools/layout_hooks.tcl
PICTURE_TOOL := openroad

SYNTH_EFFORT ?= medium

# Threads are pinned to FLOW_CPUS, which must hold FLOW_THREADS cores.
PIN := taskset -c $(FLOW_CPUS)

# run_synth LOG
run_synth = $(PIN) $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# run_layout SCRIPT LOG
run_layout = $(PIN) $(LAYOUT_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1

# run_picture SCRIPT LOG
run_picture = QT_QPA_PLATFORM=offscreen $(PIN) $(PICTURE_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1

# four-state simulation: SIM_4STATE_CMD TOP, FILES, LOG
SIM_4STATE_TOOL := poppy
SIM_4STATE_CMD = $(SIM_4STATE_TOOL) sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1

# version lines for the build record
tool_versions = { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(PICTURE_TOOL) -version; } 2>&1

# ECO patch onto the spare cells' types: run_eco_synth DIR LOG, with
# SPARE_LIBS and SPARE_CELLS in the environment
run_eco_synth = PATCH_DIR=$(1) $(PIN) $(SYNTH_TOOL) tools/eco_synth.tcl > $(2) 2>&1
