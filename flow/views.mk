# Hand-off views of the final layout, and their comparison with the block
#
# VIEWS_DB names the final database, beside which lie its GDS and the macros' run-time Liberty.
# Each stage runs again only when the content of its inputs changes, as in flow/flow.mk.

VIEWS_DB ?= $(FLOW_DIR)/6_final.odb
VIEWS_SOURCE_DIR = $(patsubst %/,%,$(dir $(VIEWS_DB)))
VIEWS_GDS ?= $(VIEWS_SOURCE_DIR)/6_final.gds
VIEWS_LIB_DIR ?= $(VIEWS_SOURCE_DIR)/lib
VIEWS_DIR ?= $(BUILD)/views
VIEWS_MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(VIEWS_LIB_DIR)/$(macro).lib)

VIEWS_MODES := func shift
VIEWS_CORNERS := SS FF
VIEWS_MODEL_MODE := func

# $(call views_libs,CORNER)
views_libs = $(if $(filter SS,$(1)),$(CELL_LIBS_SLOW),$(CELL_LIBS_FAST)) $(VIEWS_MACRO_LIBS)

VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) MACRO_LIBS="$(VIEWS_MACRO_LIBS)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)

.PHONY: views views-compare views-compare-case views-compare-arcs-case

# Database and GDS
$(VIEWS_DIR)/layout.sha: flow-stamps $(VIEWS_GDS)
	$(call content_stamp,$(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_MACRO_LIBS),)

$(VIEWS_DIR)/$(TOP).odb $(VIEWS_DIR)/$(TOP).gds &: $(VIEWS_DIR)/layout.sha
	cp $(VIEWS_DB) $(VIEWS_DIR)/$(TOP).odb
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds

# Abstract, netlists and parasitics
VIEWS_PHYSICAL := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _pg.v _SS.spef _TT.spef _FF.spef)

$(VIEWS_DIR)/physical.sha: $(VIEWS_DIR)/layout.sha flow-stamps
	$(call content_stamp,$< flow/views.tcl flow/settings.tcl scripts/extract_parasitics.tcl,)

$(VIEWS_PHYSICAL) &: $(VIEWS_DIR)/physical.sha $(VIEWS_DIR)/$(TOP).odb
	$(call layout_run,flow/views.tcl,$(VIEWS_DIR)/views.log,$(VIEWS_ENV))

# Constraints of each mode at each corner, and the same without port drivers for the timing
# models, each in a session with that corner alone, so that the port budgets count from that
# corner's mean clock arrival. A stem such as func_SS names the mode and the corner.
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))

$(VIEWS_DIR)/sdc.sha: $(VIEWS_DIR)/physical.sha flow-stamps
	$(call content_stamp,$< flow/views_sdc.tcl $(FLOW_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl,$(CELL_LIBS_SLOW) $(CELL_LIBS_FAST) grade $(GRADE))

$(VIEWS_SDC): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/sdc.sha $(VIEWS_DIR)/$(TOP).lef
	$(call layout_run,flow/views_sdc.tcl,$(VIEWS_DIR)/sdc_$*.log,$(VIEWS_ENV) SIGNOFF_MODE=$(firstword $(subst _, ,$*)) \
	  VIEWS_CORNER=$(lastword $(subst _, ,$*)) VIEWS_LIBS="$(call views_libs,$(lastword $(subst _, ,$*)))")

# Timing models, each corner in a session of its own: the writer's model with the port wires'
# delay (flow/views_model.tcl, kept in written/), then the block's paths through arcs between two
# outputs of a cell, which the writer leaves out (flow/views_arcs.tcl; runs/views-8.rst)
VIEWS_WRITTEN_DIR := $(VIEWS_DIR)/written
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib)
VIEWS_WRITTEN_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WRITTEN_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib)

$(VIEWS_DIR)/model.sha: $(VIEWS_DIR)/sdc.sha flow-stamps
	$(call content_stamp,$< flow/views_model.tcl,)

$(VIEWS_WRITTEN_MODELS): $(VIEWS_WRITTEN_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_%.lib: $(VIEWS_DIR)/model.sha $(VIEWS_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_%.sdc
	@mkdir -p $(VIEWS_WRITTEN_DIR)
	$(call layout_run,flow/views_model.tcl,$(VIEWS_DIR)/model_$*.log,$(VIEWS_ENV) SIGNOFF_MODE=$(VIEWS_MODEL_MODE) \
	  VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" VIEWS_MODEL=$@)

$(VIEWS_DIR)/arcs.sha: $(VIEWS_DIR)/model.sha flow-stamps
	$(call content_stamp,$< flow/views_arcs.tcl,)

$(VIEWS_MODELS): $(VIEWS_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_%.lib: $(VIEWS_DIR)/arcs.sha $(VIEWS_WRITTEN_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_%.lib
	$(call layout_run,flow/views_arcs.tcl,$(VIEWS_DIR)/arcs_$*.log,$(VIEWS_ENV) SIGNOFF_MODE=$(VIEWS_MODEL_MODE) \
	  VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" VIEWS_WRITTEN=$(VIEWS_WRITTEN_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_$*.lib \
	  VIEWS_MODEL=$@ VIEWS_ARCS_REPORT=$(VIEWS_WRITTEN_DIR)/arcs_$*.tsv)

views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_PHYSICAL) $(VIEWS_SDC) $(VIEWS_MODELS)

# Comparison
# $(call views_session,SIDE,CORNER,LOG,VARIABLES)
views_session = env $(FLOW_ENV) $(VIEWS_ENV) VIEWS_SIDE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(2))" \
  $(4) $(call pnr_run,flow/views_compare.tcl,$(3))

VIEWS_COMPARE_DIR := $(VIEWS_DIR)/compare

# Block and model at every index of the tables that flow/views_arcs.tcl timed
# $(call views_index,CORNER,DIR,MODEL,SIDES)
views_index = $(foreach side,$(4),echo "flow/views_compare.tcl $(side) at the correction's indices at $(1) > $(2)/$(side)_index_$(1).log" && \
  $(call views_session,$(side),$(1),$(2)/$(side)_index_$(1).log,SIGNOFF_MODE=$(VIEWS_MODEL_MODE) VIEWS_COMPARE_DIR=$(2) \
    VIEWS_MODEL=$(3) VIEWS_INDEX_POINTS=$(VIEWS_WRITTEN_DIR)/arcs_$(1)_detail.tsv) && ) true

views-compare: views
	@rm -rf $(VIEWS_COMPARE_DIR)
	@mkdir -p $(VIEWS_COMPARE_DIR)
	@$(foreach corner,$(VIEWS_CORNERS), \
	  echo "flow/views_compare.tcl block and model at $(corner) > $(VIEWS_COMPARE_DIR)/*_$(corner).log" && \
	  $(call views_session,block,$(corner),$(VIEWS_COMPARE_DIR)/block_$(corner).log,SIGNOFF_MODE=$(VIEWS_MODEL_MODE) VIEWS_COMPARE_DIR=$(VIEWS_COMPARE_DIR)) && \
	  $(call views_session,model,$(corner),$(VIEWS_COMPARE_DIR)/model_$(corner).log,SIGNOFF_MODE=$(VIEWS_MODEL_MODE) VIEWS_COMPARE_DIR=$(VIEWS_COMPARE_DIR) \
	    VIEWS_MODEL=$(VIEWS_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib) && \
	  $(call views_index,$(corner),$(VIEWS_COMPARE_DIR),$(VIEWS_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib,block model) && ) true
	@$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach sdc,$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc $(FLOW_SDC), \
	  echo "flow/views_compare.tcl reads $(sdc) at $(corner) > $(VIEWS_COMPARE_DIR)/sdc_$(mode)_$(corner)_$(notdir $(sdc)).log" && \
	  $(call views_session,sdc,$(corner),$(VIEWS_COMPARE_DIR)/sdc_$(mode)_$(corner)_$(notdir $(sdc)).log,SIGNOFF_MODE=$(mode) \
	    VIEWS_COMPARE_DIR=$(VIEWS_COMPARE_DIR) VIEWS_SDC=$(sdc)) && ))) true
	scripts/views_compare.py --dir $(VIEWS_COMPARE_DIR) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --index

# A model written with ideal clocks, a pin moved to the wrong edge, and written constraints with
# the ring inputs' delay moved, must each fail
VIEWS_CASE_DIR := $(VIEWS_DIR)/case
VIEWS_CASE_MODEL := $(VIEWS_CASE_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_SS.lib

views-compare-case: views
	@rm -rf $(VIEWS_CASE_DIR)
	@mkdir -p $(VIEWS_CASE_DIR)
	$(call layout_run,flow/views_model.tcl,$(VIEWS_CASE_DIR)/model.log,$(VIEWS_ENV) SIGNOFF_MODE=$(VIEWS_MODEL_MODE) \
	  VIEWS_CORNER=SS VIEWS_LIBS="$(call views_libs,SS)" VIEWS_MODEL=$(VIEWS_CASE_MODEL) CHECK_CASE=tests/cases/views_ideal_clocks.sdc)
	$(call views_session,block,SS,$(VIEWS_CASE_DIR)/block_SS.log,SIGNOFF_MODE=$(VIEWS_MODEL_MODE) VIEWS_COMPARE_DIR=$(VIEWS_CASE_DIR))
	$(call views_session,model,SS,$(VIEWS_CASE_DIR)/model_SS.log,SIGNOFF_MODE=$(VIEWS_MODEL_MODE) VIEWS_COMPARE_DIR=$(VIEWS_CASE_DIR) \
	  VIEWS_MODEL=$(VIEWS_CASE_MODEL) CHECK_CASE=tests/cases/views_pin_east.tcl)
	$(call views_session,sdc,SS,$(VIEWS_CASE_DIR)/sdc_$(VIEWS_MODEL_MODE)_SS_written.log,SIGNOFF_MODE=$(VIEWS_MODEL_MODE) \
	  VIEWS_COMPARE_DIR=$(VIEWS_CASE_DIR) VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_SS.sdc CHECK_CASE=tests/cases/views_ring_input_early.tcl)
	$(call views_session,sdc,SS,$(VIEWS_CASE_DIR)/sdc_$(VIEWS_MODEL_MODE)_SS_project.log,SIGNOFF_MODE=$(VIEWS_MODEL_MODE) \
	  VIEWS_COMPARE_DIR=$(VIEWS_CASE_DIR) VIEWS_SDC=$(FLOW_SDC))
	@if scripts/views_compare.py --dir $(VIEWS_CASE_DIR) --corners SS --modes $(VIEWS_MODEL_MODE) > $(VIEWS_CASE_DIR)/verdict.txt; then \
	  cat $(VIEWS_CASE_DIR)/verdict.txt; echo "FAIL views_compare passed the bad inputs"; exit 1; fi
	@grep -E '^FAIL (timing SS constraints,|lef |sdc )' $(VIEWS_CASE_DIR)/verdict.txt
	@grep -q '^FAIL timing SS constraints, ' $(VIEWS_CASE_DIR)/verdict.txt || { echo "FAIL views_compare: the ideal-clock model was not caught"; exit 1; }
	@grep -q '^FAIL lef ' $(VIEWS_CASE_DIR)/verdict.txt || { echo "FAIL views_compare: the moved pin was not caught"; exit 1; }
	@grep -q '^FAIL sdc $(VIEWS_MODEL_MODE) SS ring_\* inputs setup ' $(VIEWS_CASE_DIR)/verdict.txt && \
	  grep -q '^FAIL sdc $(VIEWS_MODEL_MODE) SS ring_\* inputs hold ' $(VIEWS_CASE_DIR)/verdict.txt || \
	  { echo "FAIL views_compare: the moved ring input delays were not caught in setup and hold"; exit 1; }
	@! grep -E '^FAIL sdc ' $(VIEWS_CASE_DIR)/verdict.txt | grep -v ' ring_\* inputs ' || \
	  { echo "FAIL views_compare: groups other than the ring inputs differ under the moved file"; exit 1; }
	@echo "PASS views_compare fails all three bad inputs"
	@mkdir -p $(VIEWS_CASE_DIR)/m9
	@cp $(VIEWS_DIR)/$(TOP).odb $(VIEWS_CASE_DIR)/m9/
	@echo "flow/views.tcl with tests/cases/views_signal_m9.tcl > $(VIEWS_CASE_DIR)/m9/views.log"
	@if env $(FLOW_ENV) VIEWS_DIR=$(VIEWS_CASE_DIR)/m9 CHECK_CASE=tests/cases/views_signal_m9.tcl \
	  $(call pnr_run,flow/views.tcl,$(VIEWS_CASE_DIR)/m9/views.log); then \
	  echo "FAIL views: the abstract check passed a signal wire on M9"; exit 1; fi
	@grep -q 'signal routing on M8 or M9\|M9 carries' $(VIEWS_CASE_DIR)/m9/views.log || \
	  { echo "FAIL views: stopped on the M9 wire without its verdict"; exit 1; }
	@echo "PASS views fails the signal wire on M9"

# Two bad inputs: the writer's models without flow/views_arcs.tcl, and the corrected models with the
# writer's figure put back at every other figure that it moved. Both must fail the comparison, at
# pins that the stage moved and nowhere else. Where the stage moved no figure, the writer's models
# are the models and this stops.
VIEWS_ARCS_CASE_DIR := $(VIEWS_DIR)/arcs_case
VIEWS_ARCS_CASES := written half

views-compare-arcs-case: views
	@rm -rf $(VIEWS_ARCS_CASE_DIR)
	@mkdir -p $(addprefix $(VIEWS_ARCS_CASE_DIR)/,block $(VIEWS_ARCS_CASES))
	@cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WRITTEN_DIR)/arcs_$(corner).tsv) | awk -F'\t' '$$1 !~ /^#/ && $$1 != "pin" && $$7 + 0 > 0 {print $$1}' | sort -u \
	  > $(VIEWS_ARCS_CASE_DIR)/moved_pins.txt
	@if [ ! -s $(VIEWS_ARCS_CASE_DIR)/moved_pins.txt ]; then \
	  echo "FAIL views-compare-arcs-case: flow/views_arcs.tcl moved no figure here, so the writer's models are the models"; exit 1; fi
	@echo "flow/views_arcs.tcl moved figures at: $$(tr '\n' ' ' < $(VIEWS_ARCS_CASE_DIR)/moved_pins.txt)"
	@$(foreach corner,$(VIEWS_CORNERS), \
	  cp $(VIEWS_WRITTEN_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib $(VIEWS_ARCS_CASE_DIR)/written/ && \
	  tests/cases/views_arcs_half_written.py $(VIEWS_WRITTEN_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib \
	    $(VIEWS_DIR)/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib $(VIEWS_ARCS_CASE_DIR)/half/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib && ) true
	@$(foreach corner,$(VIEWS_CORNERS), \
	  echo "flow/views_compare.tcl block at $(corner) > $(VIEWS_ARCS_CASE_DIR)/block/block_$(corner).log" && \
	  $(call views_session,block,$(corner),$(VIEWS_ARCS_CASE_DIR)/block/block_$(corner).log,SIGNOFF_MODE=$(VIEWS_MODEL_MODE) \
	    VIEWS_COMPARE_DIR=$(VIEWS_ARCS_CASE_DIR)/block) && \
	  $(call views_index,$(corner),$(VIEWS_ARCS_CASE_DIR)/block,-,block) && ) true
	@$(foreach case,$(VIEWS_ARCS_CASES),$(foreach corner,$(VIEWS_CORNERS), \
	  cp $(VIEWS_ARCS_CASE_DIR)/block/*.tsv $(VIEWS_ARCS_CASE_DIR)/block/wrapper.v $(VIEWS_ARCS_CASE_DIR)/$(case)/ && \
	  echo "flow/views_compare.tcl model ($(case)) at $(corner) > $(VIEWS_ARCS_CASE_DIR)/$(case)/model_$(corner).log" && \
	  $(call views_session,model,$(corner),$(VIEWS_ARCS_CASE_DIR)/$(case)/model_$(corner).log,SIGNOFF_MODE=$(VIEWS_MODEL_MODE) \
	    VIEWS_COMPARE_DIR=$(VIEWS_ARCS_CASE_DIR)/$(case) VIEWS_MODEL=$(VIEWS_ARCS_CASE_DIR)/$(case)/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib) && \
	  $(call views_index,$(corner),$(VIEWS_ARCS_CASE_DIR)/$(case),$(VIEWS_ARCS_CASE_DIR)/$(case)/$(TOP)_$(VIEWS_MODEL_MODE)_$(corner).lib,model) && )) true
	@for case in $(VIEWS_ARCS_CASES); do dir=$(VIEWS_ARCS_CASE_DIR)/$$case; \
	  if scripts/views_compare.py --dir $$dir --corners $(VIEWS_CORNERS) --index > $$dir/verdict.txt; then \
	    cat $$dir/verdict.txt; echo "FAIL views_compare passed the $$case models"; exit 1; fi; \
	  grep '^FAIL index ' $$dir/verdict.txt || { cat $$dir/verdict.txt; echo "FAIL views_compare failed the $$case models at no table index"; exit 1; }; \
	  grep '^FAIL timing ' $$dir/verdict.txt || true; \
	  grep '^FAIL ' $$dir/verdict.txt | grep -v '^FAIL views_compare: ' | while read -r line; do \
	    case "$$line" in "FAIL index "*) set -- $$line; pin=$$4;; *) pin=$${line##* at };; esac; \
	    grep -qxF "$$pin" $(VIEWS_ARCS_CASE_DIR)/moved_pins.txt || { echo "FAIL not a moved pin: $$line"; exit 1; }; \
	  done || exit 1; \
	  echo "PASS views_compare fails the $$case models, at pins that flow/views_arcs.tcl moved alone"; \
	done
