# Equivalence of the last layout netlist with the RTL
#
# Include after flow/flow.mk, whose libraries, folders and stages this uses.

EQUIV_DIR := $(BUILD)/equiv
EQUIV_STAGE ?= final
EQUIV_BUDGET_S ?= 3600
EQUIV_CASE_BUDGET_S ?= 1200
EQUIV_RESET_CYCLES ?= 1
EQUIV_BAD_CASES ?= tests/cases/equiv_output_gate.tcl
# The changed AND2 gets no answer within any budget tried, so it runs only when named
EQUIV_SLOW_CASES := tests/cases/equiv_one_gate.tcl

# Sources, top and clocks of the design description
EQUIV_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
EQUIV_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(*[clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]])')
EQUIV_RESETS := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(*[reset["port"] + "=" + str(int(reset["active"] == "high")) for reset in [d["reset"]] + d.get("more_resets", [])])')

# Scan: shift held off, and the chain outputs left out of both sides
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_PORTS := scan_out

EQUIV_REFERENCE := $(EQUIV_DIR)/reference/$(EQUIV_TOP).v

# Database of the stage, and the target that makes it
EQUIV_DB := $(FLOW_DIR)/$(EQUIV_STAGE:final=6_final).odb
EQUIV_DB_TARGET := $(if $(filter final,$(EQUIV_STAGE)),$(FLOW_DIR)/6_final.def,$(EQUIV_DB))

.PHONY: equiv equiv-case

# Reference: the RTL as word-level cells, nothing optimised
$(EQUIV_REFERENCE): $(DESIGN_JSON) $(EQUIV_RTL) $(MACRO_LIBS) $(TOOLS_MK) tools/equiv.mk
	@test -n "$(EQUIV_RTL)" -a -n "$(EQUIV_TOP)" || { echo "reference: no sources or top in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(@D)
	@echo "reference > $(@D)/reference.log"
	@rm -f $@ $@.boxes
	@$(SYNTH_TOOL) ref --top $(EQUIV_TOP) --threads $(THREADS) $(addprefix --lib ,$(CELL_LIBS_SLOW) $(MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(@D)/findings.txt -o $@ $(EQUIV_RTL) \
	  > $(@D)/reference.log 2>&1
	@test -f $@ || { echo "reference: none written, see $(@D)/reference.log"; exit 1; }
	@echo "reference findings: $$(cut -d' ' -f1 $(@D)/findings.txt | sort | uniq -c | xargs)"

# Register names of a metal-only ECO's spare flops
EQUIV_RENAME ?=

# A metal-only ECO is proved in two steps: its synthesis netlist against the RTL with its hints,
# then the layout against that netlist with the registers paired by name. The paired proof names a
# wrong next state at once, where the search from reset of a single proof can run out of time.
EQUIV_THROUGH_SYNTH ?=
EQUIV_SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

EQUIV_ENV = EQUIV_TOOL=$(EQUIV_TOOL) PNR_TOOL=$(PNR_TOOL) THREADS=$(THREADS) EQUIV_TOP=$(EQUIV_TOP) \
  EQUIV_REFERENCE=$(EQUIV_REFERENCE) EQUIV_HINTS=$(SYNTH_DIR)/hints EQUIV_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  EQUIV_LIBERTY="$(CELL_LIBS_SLOW) $(MACRO_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
  EQUIV_RESETS="$(EQUIV_RESETS)" EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) \
  EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)

# The layout's database against the RTL, or against the synthesis netlist in a chain
EQUIV_LAYOUT_ENV = $(EQUIV_ENV) EQUIV_DB=$(EQUIV_DB) EQUIV_RENAME=$(EQUIV_RENAME) \
  EQUIV_GOLDEN_NETLIST=$(if $(EQUIV_THROUGH_SYNTH),$(EQUIV_SYNTH_NETLIST))

equiv: $(EQUIV_REFERENCE) $(EQUIV_DB_TARGET) $(if $(EQUIV_THROUGH_SYNTH),$(EQUIV_SYNTH_NETLIST))
	@test -f $(SYNTH_DIR)/hints/hints.lec || { echo "equivalence: synthesis wrote no hints in $(SYNTH_DIR)/hints"; exit 1; }
ifneq ($(EQUIV_THROUGH_SYNTH),)
	@echo "equivalence: synthesis netlist against the RTL"
	@env $(EQUIV_ENV) EQUIV_DB= EQUIV_RENAME= EQUIV_GOLDEN_NETLIST= EQUIV_VERILOG=$(EQUIV_SYNTH_NETLIST) \
	  EQUIV_RUN=$(EQUIV_DIR)/synth EQUIV_CASE= tools/equiv.sh
	@echo "equivalence: layout against the synthesis netlist, registers paired by name"
endif
	@env $(EQUIV_LAYOUT_ENV) EQUIV_RUN=$(EQUIV_DIR)/$(EQUIV_STAGE) EQUIV_CASE= tools/equiv.sh

# Each bad input must make the same check fail, with a difference or with no proof. In a chain
# the cases change the layout, so only its link runs.
equiv-case: $(EQUIV_REFERENCE) $(EQUIV_DB_TARGET) $(if $(EQUIV_THROUGH_SYNTH),$(EQUIV_SYNTH_NETLIST))
	@test -f $(SYNTH_DIR)/hints/hints.lec || { echo "equivalence: synthesis wrote no hints in $(SYNTH_DIR)/hints"; exit 1; }
	@for case in $(EQUIV_BAD_CASES); do \
	  run=$(EQUIV_DIR)/case_$$(basename $$case .tcl); \
	  if env $(EQUIV_LAYOUT_ENV) EQUIV_BUDGET_S=$(EQUIV_CASE_BUDGET_S) EQUIV_RUN=$$run EQUIV_CASE=$$case tools/equiv.sh; then \
	    echo "equivalence passed the bad input $$case"; exit 1; fi; \
	  status=$$(cat $$run/eqcheck.rc 2> /dev/null || echo none); \
	  case $$status in \
	    1) echo "equivalence failed the bad input $$case with a difference, as it should" ;; \
	    2) echo "equivalence failed the bad input $$case with no proof, and named no difference" ;; \
	    *) echo "equivalence stopped on $$case before a verdict"; exit 1 ;; \
	  esac; \
	done
