# Synthesis, floorplan, power grid and placement of the block
#
# Each stage runs again only when the content of its inputs changes. A stamp holds the hash of
# the inputs, and is rewritten only when that hash differs.

include tools/tools.mk

TOP := rsb
FLOW_RTL ?= rtl/rsb_pkg.sv $(filter-out rtl/rsb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/rsb.sdc
SIGNOFF_SDC_DIR := /opt/signoff

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LIBS_SLOW := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
CELL_LIBS_FAST := $(subst _SS_,_FF_,$(CELL_LIBS_SLOW))

# Macros of the configuration, as its design description lists them, so that a patched copy that
# is not written yet (a clean build) gives the same list
MACRO_NAMES := $(sort $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["macros"])'))
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(FLOW_DIR)/lib/$(macro).lib)

FLOW_ENV := FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" CELL_LIBS_SLOW="$(CELL_LIBS_SLOW)" \
  CELL_LIBS_FAST="$(CELL_LIBS_FAST)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_SDC=$(FLOW_SDC) FLOW_TOP=$(TOP) SIGNOFF_MODE=func

# $(call layout_run,SCRIPT,LOG,VARIABLES)
layout_run = @echo "$(1) > $(2)" && env $(FLOW_ENV) $(3) $(call pnr_run,$(1),$(2))

.PHONY: synth floorplan pdn place cts route timing-eco gds flow-checks flow-check-cases flow-picture flow-route-picture flow-stamps

# $(call content_stamp,FILES,TEXT)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

flow-stamps:

# Macro views without internal power. A view is written again when the content of the kit's view
# or of the script changes, and replaces the old one only where it differs, so that a new date on
# an unchanged file redoes no stage.
$(FLOW_DIR)/lib/%.sha: flow-stamps
	$(call content_stamp,$(PLATFORM_DIR)/lib/NLDM/$*.lib flow/macro_liberty.tcl,)

.PRECIOUS: $(FLOW_DIR)/lib/%.sha

$(FLOW_DIR)/lib/%.lib: $(FLOW_DIR)/lib/%.sha
	@tclsh flow/macro_liberty.tcl $(@D)/new $(PLATFORM_DIR)/lib/NLDM/$*.lib
	@if cmp -s $(@D)/new/$*.lib $@; then rm $(@D)/new/$*.lib; else echo "$@ written"; mv $(@D)/new/$*.lib $@; fi

# Synthesis
$(SYNTH_DIR)/inputs.sha: flow-stamps
	$(call content_stamp,$(FLOW_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) $(TOOLS_MK) flow/macro_liberty.tcl,$(FLOW_RTL) $(MACRO_NAMES) $(CELL_LIBS_SLOW) grade $(GRADE))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha $(MACRO_LIBS)
	@echo "$(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log"
	@$(call synth_run,$(FLOW_RTL),$(FLOW_SDC),$(SYNTH_DIR),$(SYNTH_DIR)/synth.log)

synth: $(SYNTH_DIR)/$(TOP).v

# Floorplan with macros, pins, taps and scan flops. The compact outline (both derivatives) places
# its macros and pins in a file of its own, and reads the pin order of each side from the released floorplan.
FLOORPLAN_INPUTS :=
ifneq ($(filter compact st256,$(GRADE)),)
FLOORPLAN_INPUTS := flow/floorplan_compact.tcl build/flow/floorplan.def

.PHONY: released-floorplan
released-floorplan:
	$(MAKE) --no-print-directory GRADE=base floorplan

$(FLOW_DIR)/floorplan.sha: released-floorplan
endif

$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/inputs.sha flow-stamps
	$(call content_stamp,$< flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/released_pins.tcl flow/scan_swap.tcl $(FLOORPLAN_INPUTS),)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha $(SYNTH_DIR)/$(TOP).v
	$(call layout_run,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

floorplan: $(FLOW_DIR)/floorplan.odb

# Power grid and supply feed points
$(FLOW_DIR)/pdn.sha: $(FLOW_DIR)/floorplan.sha flow-stamps
	$(call content_stamp,$< flow/settings.tcl flow/load.tcl flow/pdn.tcl flow/bump_grid.tcl flow/power_sources.tcl,)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha $(FLOW_DIR)/floorplan.odb
	$(call layout_run,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)

pdn: $(FLOW_DIR)/pdn.odb

# Placement and its timing in both modes
$(FLOW_DIR)/place.sha: $(FLOW_DIR)/pdn.sha flow-stamps
	$(call content_stamp,$< flow/settings.tcl flow/load.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/stage_report.tcl $(FLOW_SDC),)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha $(FLOW_DIR)/pdn.odb
	$(call layout_run,flow/place.tcl,$(FLOW_DIR)/place.log)

$(FLOW_DIR)/place_timing.sha: $(FLOW_DIR)/place.sha flow-stamps
	$(call content_stamp,$< flow/report_timing.tcl,)

$(FLOW_DIR)/place_%.rpt: $(FLOW_DIR)/place_timing.sha $(FLOW_DIR)/place.odb
	$(call layout_run,flow/report_timing.tcl,$(FLOW_DIR)/place_$*.log,SIGNOFF_MODE=$* FLOW_STAGE=place)

place: $(FLOW_DIR)/place_func.rpt $(FLOW_DIR)/place_shift.rpt

# Clock tree and repair at both corners
$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place.sha flow-stamps
	$(call content_stamp,$< flow/settings.tcl flow/load.tcl flow/cts.tcl flow/scan_order.tcl flow/stage_report.tcl $(FLOW_SDC),$(CELL_LIBS_FAST))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha $(FLOW_DIR)/place.odb
	$(call layout_run,flow/cts.tcl,$(FLOW_DIR)/cts.log)

cts: $(FLOW_DIR)/cts.odb

# Global route, repair, fill and detailed route
$(FLOW_DIR)/route.sha: $(FLOW_DIR)/cts.sha flow-stamps
	$(call content_stamp,$< flow/settings.tcl flow/load.tcl flow/route.tcl flow/stage_report.tcl $(FLOW_SDC),)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sha $(FLOW_DIR)/cts.odb
	$(call layout_run,flow/route.tcl,$(FLOW_DIR)/route.log)

route: $(FLOW_DIR)/route.odb

# ECO on the routed database, which writes the final database and DEF. ECO_SPEF_DIR may name
# the parasitics folder of a sign-off run.
ECO_SPEF_DIR ?=

$(FLOW_DIR)/eco.sha: $(FLOW_DIR)/route.sha flow-stamps
	$(call content_stamp,$< flow/eco.tcl flow/test_trees.tcl $(wildcard $(ECO_SPEF_DIR)/*.spef),$(ECO_SPEF_DIR))

# Then the test trees on the final wires, repaired in a session of their own until one finds
# nothing over the limits
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/eco.sha $(FLOW_DIR)/route.odb
	$(call layout_run,flow/eco.tcl,$(FLOW_DIR)/eco.log,ECO_SPEF_DIR=$(ECO_SPEF_DIR))
	@rm -f $(FLOW_DIR)/test_trees_*.log
	@for round in 1 2 3 4; do \
	  echo "flow/test_trees.tcl > $(FLOW_DIR)/test_trees_$$round.log"; \
	  env $(FLOW_ENV) $(call pnr_run,flow/test_trees.tcl,$(FLOW_DIR)/test_trees_$$round.log) || exit 1; \
	  if grep -q '^Test trees: 0 ' $(FLOW_DIR)/test_trees_$$round.log; then exit 0; fi; \
	done; echo "test trees: still over the limits after three repairs"; exit 1

timing-eco: $(FLOW_DIR)/6_final.def

# GDS from the final DEF and the kit's cell layouts
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The GDS is written again when the content of the final DEF, the script or the kit's layouts
# changes; it carries no dates, and replaces the old file only where it differs (no stage reads
# its date).
$(FLOW_DIR)/gds.sha: $(FLOW_DIR)/6_final.def flow-stamps
	$(call content_stamp,$(FLOW_DIR)/6_final.def flow/gds.py $(CELL_GDS),)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.sha
	@echo "flow/gds.py > $(FLOW_DIR)/gds.log"
	@env $(FLOW_ENV) CELL_GDS="$(CELL_GDS)" $(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/6_final.def $@.new > $(FLOW_DIR)/gds.log 2>&1
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

gds: $(FLOW_DIR)/6_final.gds

# Committed copy of the feed points, which the sign-off configuration includes
signoff/$(SIGNOFF_NAME).sources.toml: $(FLOW_DIR)/pdn.odb
	cp $(FLOW_DIR)/power_sources.toml $@

# Checks on the placed design
flow-checks: $(FLOW_DIR)/place.odb
	$(call layout_run,flow/check_constraints.tcl,$(FLOW_DIR)/check_constraints_func.log,FLOW_STAGE=place SIGNOFF_MODE=func)
	$(call layout_run,flow/check_constraints.tcl,$(FLOW_DIR)/check_constraints_shift.log,FLOW_STAGE=place SIGNOFF_MODE=shift)
	$(call layout_run,flow/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log,FLOW_STAGE=place)

# Both checks must fail on their bad inputs
flow-check-cases: $(FLOW_DIR)/place.odb
	@for case in check_constraints:tests/cases/constraints_unmatched.sdc check_floorplan:tests/cases/floorplan_turned_macro.tcl; do \
	  script=flow/$${case%%:*}.tcl; input=$${case#*:}; log=$(FLOW_DIR)/case_$$(basename $$input).log; \
	  echo "$$script on $$input > $$log"; \
	  if env $(FLOW_ENV) FLOW_STAGE=place CHECK_CASE=$$input $(call pnr_run,$$script,$$log); then \
	    echo "$$script passed the bad input $$input"; exit 1; fi; \
	  grep -q "CHECK FAIL" $$log || { echo "$$script stopped on $$input without its verdict"; exit 1; }; \
	done

# Layout pictures from the placed and the final DEF; PICTURE_DEF and PICTURE_DIR draw another
# final layout into another folder
PICTURE_DEF ?= $(FLOW_DIR)/6_final.def
PICTURE_DIR ?= $(FLOW_DIR)
PICTURE_RENAMED ?=

flow-picture: $(FLOW_DIR)/place.odb
	@echo "flow/picture.tcl > $(FLOW_DIR)/picture.log"
	@env $(FLOW_ENV) FLOW_STAGE=place PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_FILE=$(FLOW_DIR)/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

flow-route-picture: $(PICTURE_DEF)
	@mkdir -p $(PICTURE_DIR)
	@echo "flow/picture.tcl > $(PICTURE_DIR)/route_picture.log"
	@env $(FLOW_ENV) FLOW_STAGE=6_final PICTURE_DEF=$< PICTURE_FILE=$(PICTURE_DIR)/6_final.png PICTURE_RENAMED=$(PICTURE_RENAMED) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/picture.tcl > $(PICTURE_DIR)/route_picture.log 2>&1
