# Tools and their options for synthesis, place and route, and equivalence

ifndef TOOLS_MK
TOOLS_MK := tools/tools.mk

THREADS ?= 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R

# $(call synth_run,RTL,SDC,OUT_DIR,LOG)
synth_run = env SYNTH_TOP=$(TOP) SYNTH_DIR=$(3) SYNTH_THREADS=$(THREADS) \
  SYNTH_RTL="$(1)" SYNTH_SDC=$(2) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_CELL_LIBS="$(CELL_LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
  $(SYNTH_TOOL) --run-record $(3)/run.json $(SYNTH_SCRIPT) > $(4) 2>&1

# Place and route, which takes OpenROAD's Tcl
PNR_TOOL := laypnr

# Steps that use the tool's own commands, which the flow's scripts call by name
PNR_HOOKS := tools/pnr_hooks.tcl

# $(call pnr_run,SCRIPT,LOG)
pnr_run = PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit -no_splash -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null

# Equivalence
EQUIV_TOOL := eqcheck

endif
