# Receive scatter buffer: build, test and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Speed grade: GRADE=base, the default, is the 1.0625 GHz grade in build/; GRADE=fast is the
# 1.15 GHz grade in build/fast. Each has its own configuration, design description and sign-off
# name, and the constraints read the grade from RSB_GRADE. GRADE=eco1 is ECO 1 of the 1.0625 GHz
# grade in build/eco1: the RTL and bench patched by eco/, laid out anew in the released outline
# (eco/eco.mk). GRADE=compact is the derivative of the 1.0625 GHz grade in
# a smaller outline (doc/plan.rst, Compact outline) in build/compact: ECO 1's patched RTL, laid out
# anew, with the layout settings of its outline (RSB_OUTLINE, flow/settings.tcl). GRADE=st256 is the
# derivative of the compact one whose staging store is four 256x256 macros (doc/plan.rst, Staging in
# 256x256 macros) in build/st256: ECO 1's patched RTL with eco/st256_rtl.patch on top, laid out in
# the compact outline with its own macro places (RSB_OUTLINE=st256); 10 macros (RSB_MACRO_COUNT).
GRADE ?= base
# Memories in the block, for the GDS and power checks: 14 unless the configuration has another count
export RSB_MACRO_COUNT := 14
ifeq ($(GRADE),base)
BUILD := build
SIGNOFF_NAME := rsb
DESIGN_JSON := design.json
export RSB_GRADE := base
export RSB_OUTLINE := released
else ifeq ($(GRADE),fast)
BUILD := build/fast
SIGNOFF_NAME := rsb_fast
DESIGN_JSON := designs/rsb_fast.json
export RSB_GRADE := fast
export RSB_OUTLINE := released
else ifeq ($(GRADE),eco1)
BUILD := build/eco1
SIGNOFF_NAME := rsb_eco1
DESIGN_JSON := designs/rsb_eco1.json
export RSB_GRADE := base
export RSB_OUTLINE := released
ECO_SOURCE := $(BUILD)/src
FLOW_RTL := $(ECO_SOURCE)/rtl/rsb_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/rsb_pkg.sv,$(sort $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(wildcard rtl/*.sv))))
else ifeq ($(GRADE),compact)
BUILD := build/compact
SIGNOFF_NAME := rsb_compact
DESIGN_JSON := designs/rsb_compact.json
export RSB_GRADE := base
export RSB_OUTLINE := compact
ECO_SOURCE := $(BUILD)/src
FLOW_RTL := $(ECO_SOURCE)/rtl/rsb_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/rsb_pkg.sv,$(sort $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(wildcard rtl/*.sv))))
else ifeq ($(GRADE),st256)
BUILD := build/st256
SIGNOFF_NAME := rsb_st256
DESIGN_JSON := designs/rsb_st256.json
export RSB_GRADE := base
export RSB_OUTLINE := st256
ECO_SOURCE := $(BUILD)/src
FLOW_RTL := $(ECO_SOURCE)/rtl/rsb_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/rsb_pkg.sv,$(sort $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(wildcard rtl/*.sv)) $(ECO_SOURCE)/rtl/rsb_sram_256x256.sv))
RSB_MACRO_COUNT := 10
else
$(error GRADE is base, fast, eco1, compact or st256, not $(GRADE))
endif
CONFIG := signoff/$(SIGNOFF_NAME).toml
# The project's own simulations read the sources and bench of the configuration's description
export RSB_DESIGN_JSON := $(DESIGN_JSON)
SIGNOFF_DIR := build/signoff/$(SIGNOFF_NAME)
# The clk_core period of the grade, in ns, for the project's own simulations
CORE_PERIOD_NS := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_core"][0])')

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/cells.mk
include model/model.mk
include tools/equiv.mk
include scripts/checks.mk
include flow/integration.mk
include eco/eco.mk
include scripts/gate_bench.mk

.PHONY: help layout-picture ci ci-function ci-grade ci-eco ci-compact ci-st256 ci-equiv signoff-run bench mutants coverage lock early signoff clean

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     testbench runs on the RTL (sign-off's design and bench checks)"
	@echo "make synth     synthesis"
	@echo "make place     floorplan, power grid and placement"
	@echo "make views     hand-off views of the final layout: abstract, models, netlists, parasitics, constraints"
	@echo "make views-compare  the timing models and the abstract against the routed block"
	@echo "make views-compare-arcs-case  the writer's models without flow/views_arcs.tcl must fail the comparison"
	@echo "make signoff   every level from a clean checkout to GDS, then the whole sign-off"
	@echo "               (GRADE=fast for the 1.15 GHz grade in build/fast; the default is 1.0625 GHz;"
	@echo "               GRADE=eco1 for ECO 1 in build/eco1; GRADE=compact for the compact derivative in build/compact;"
	@echo "               GRADE=st256 for the derivative with 256x256 staging macros in build/st256)"
	@echo "make model     protocol models (outside CI)"

$(BUILD):
	mkdir -p $(BUILD)

# The grade's design description is written from design.json
designs/rsb_fast.json: design.json scripts/grade_design.py
	scripts/grade_design.py --grade fast --out $@

lock: | $(BUILD)
	signoff run $(CONFIG) --only lock --out $(BUILD)/signoff-lock

bench: | $(BUILD)
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants: | $(BUILD)
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff-mutants

coverage: | $(BUILD)
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff-coverage

# Checks on every landing, each with its own log and a pass/fail count
ci:
	scripts/run_steps.sh $(BUILD)/ci ci-function ci-grade ci-eco ci-compact ci-st256 place flow-checks flow-check-cases ci-equiv early

# The 1.15 GHz grade's configuration: its design description as generated, its lock and design
# checks, and a description with the other grade's period that must fail
ci-grade: | $(BUILD)
	scripts/grade_design.py --grade fast --out designs/rsb_fast.json --check
	@if scripts/grade_design.py --grade fast --out tests/cases/grade_design_base_period.json --check; then \
	  echo "FAIL grade_design passed tests/cases/grade_design_base_period.json"; exit 1; fi
	signoff validate signoff/rsb_fast.toml
	signoff run signoff/rsb_fast.toml --only lock,design --out $(BUILD)/signoff-grade

# ECO 1's configuration: its design description as generated (the released one must fail that
# comparison), its lock and design checks, and the patched RTL under the released bench and the
# ECO's own tests
ci-eco: | $(BUILD)
	scripts/eco_design.py --eco eco1 --out designs/rsb_eco1.json --check
	@if scripts/eco_design.py --eco eco1 --out design.json --check; then \
	  echo "FAIL eco_design passed design.json"; exit 1; fi
	signoff validate signoff/rsb_eco1.toml
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/rsb_eco1.toml --only lock,design,bench,coverage --out $(BUILD)/signoff-eco

# The compact derivative's configuration: its design description as generated (ECO 1's must fail
# that comparison), its lock and design checks
ci-compact: | $(BUILD)
	scripts/eco_design.py --eco compact --out designs/rsb_compact.json --check
	@if scripts/eco_design.py --eco compact --out designs/rsb_eco1.json --check; then \
	  echo "FAIL eco_design passed designs/rsb_eco1.json as the compact description"; exit 1; fi
	signoff validate signoff/rsb_compact.toml
	$(MAKE) --no-print-directory GRADE=compact eco-src
	signoff run signoff/rsb_compact.toml --only lock,design --out $(BUILD)/signoff-compact

# The derivative with 256x256 staging macros: its design description as generated (the compact
# one's must fail that comparison), its lock and design checks
ci-st256: | $(BUILD)
	scripts/eco_design.py --eco st256 --out designs/rsb_st256.json --check
	@if scripts/eco_design.py --eco st256 --out designs/rsb_compact.json --check; then \
	  echo "FAIL eco_design passed designs/rsb_compact.json as the st256 description"; exit 1; fi
	signoff validate signoff/rsb_st256.toml
	$(MAKE) --no-print-directory GRADE=st256 eco-src
	signoff run signoff/rsb_st256.toml --only lock,design --out $(BUILD)/signoff-st256

# CI proves the placed netlist, the last of the flow that it runs
ci-equiv:
	$(MAKE) --no-print-directory equiv equiv-case EQUIV_STAGE=place

ci-function: | $(BUILD)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

early: $(BUILD)/flow/place.odb
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff-early

# Small layout picture for the README, from the flow's full-size picture
LAYOUT_PICTURE ?= runs/rsb_route.png
LAYOUT_PICTURE_OUT ?= runs/rsb_layout.png
# 640 pixels across the released die (306.882 um); the compact die (284.256 um, both derivatives) at the same scale
LAYOUT_PICTURE_WIDTH ?= $(if $(filter compact st256,$(GRADE)),593,640)

layout-picture:
	convert $(LAYOUT_PICTURE) -resize $(LAYOUT_PICTURE_WIDTH)x $(LAYOUT_PICTURE_OUT)

# Whole sign-off: the layout from the committed files, the command, the hand-off views, then the
# project's own checks
# flow/views_arcs.tcl moves no figure of release 1.8's timing models, so none runs the bad input of
# its correction, make views-compare-arcs-case, which needs a moved figure
SIGNOFF_STEPS := gds signoff-run views checks check-cases
ifeq ($(GRADE),fast)
# The 1.15 GHz database is handed off, so its views are compared with it
SIGNOFF_STEPS := gds signoff-run views views-compare checks check-cases
endif

# ECO 1 and the compact derivatives build the released grade's layout first, which their frozen
# tables compare the ports and pins against, then their own from the patched RTL, with the
# project's equivalence proof and the ECO's own bench run on the final netlist
ifneq ($(filter eco1 compact st256,$(GRADE)),)
SIGNOFF_STEPS := released-gds eco-src synth gds signoff-run views views-compare checks check-cases equiv equiv-case gate-queue-enable gate-queue-enable-case
endif
# The derivative with 256x256 staging macros adds the bad input of its BIST numbering
ifeq ($(GRADE),st256)
SIGNOFF_STEPS += bist-map-case
endif

signoff:
	scripts/run_steps.sh $(BUILD)/signoff-steps $(SIGNOFF_STEPS)

.PHONY: released-gds
released-gds:
	$(MAKE) --no-print-directory GRADE=base gds

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-run: $(FLOW_DIR)/6_final.gds
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/*
