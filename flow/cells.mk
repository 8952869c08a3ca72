# Cell counts of the synthesized netlist by unit and of a layout by cause

CELLS_DIR ?= $(BUILD)/cells
CELLS_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
CELLS_DB ?= $(FLOW_DIR)/6_final.odb

.PHONY: cells cells-netlist cells-layout

cells: cells-netlist cells-layout

cells-netlist: $(CELLS_NETLIST)
	@mkdir -p $(CELLS_DIR)
	$(call layout_run,flow/report_cells.tcl,$(CELLS_DIR)/netlist.log,CELLS_NETLIST=$(CELLS_NETLIST) CELLS_REPORT=$(CELLS_DIR)/netlist_cells.rpt)

cells-layout: $(CELLS_NETLIST) $(CELLS_DB)
	@mkdir -p $(CELLS_DIR)
	$(call layout_run,flow/report_cells.tcl,$(CELLS_DIR)/layout.log,CELLS_NETLIST=$(CELLS_NETLIST) CELLS_DB=$(CELLS_DB) CELLS_REPORT=$(CELLS_DIR)/layout_cells.rpt)

# Where the repair cells of a layout go, by path and net class, with our extraction against
# sign-off's parasitics and the global route estimate against extraction
REPAIR_DIR ?= $(BUILD)/repair
REPAIR_DB ?= $(FLOW_DIR)/6_final.odb
REPAIR_ROUTE_DB ?= $(FLOW_DIR)/route.odb
REPAIR_CTS_DB ?= $(FLOW_DIR)/cts.odb
REPAIR_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
REPAIR_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics

.PHONY: repair-report

repair-report:
	@mkdir -p $(REPAIR_DIR)
	@for file in $(REPAIR_DB) $(REPAIR_ROUTE_DB) $(REPAIR_CTS_DB) $(REPAIR_NETLIST) $(REPAIR_SPEF_DIR)/SS.spef $(REPAIR_SPEF_DIR)/FF.spef; do \
	  test -f $$file || { echo "repair-report: no file $$file"; exit 1; }; done
	$(call layout_run,flow/report_repair.tcl,$(REPAIR_DIR)/cts.log,REPAIR_PART=cts REPAIR_DB=$(REPAIR_CTS_DB) REPAIR_REPORT=$(REPAIR_DIR)/cts.rpt)
	$(call layout_run,flow/report_repair.tcl,$(REPAIR_DIR)/route.log,REPAIR_PART=route REPAIR_DB=$(REPAIR_ROUTE_DB) REPAIR_REPORT=$(REPAIR_DIR)/route.rpt)
	$(call layout_run,flow/report_repair.tcl,$(REPAIR_DIR)/layout.log,REPAIR_PART=layout REPAIR_DB=$(REPAIR_DB) REPAIR_NETLIST=$(REPAIR_NETLIST) REPAIR_SPEF_DIR=$(REPAIR_SPEF_DIR) REPAIR_REPORT=$(REPAIR_DIR)/layout.rpt)
	@cat $(REPAIR_DIR)/cts.rpt $(REPAIR_DIR)/route.rpt $(REPAIR_DIR)/layout.rpt

# Setup endpoints of a layout under a slack bound, by the class of their worst path, at SS in
# func; GRADE_SPEF_DIR names the parasitics of a sign-off run of that layout, or GRADE_SPEF_DIR=extract
# takes the flow's own extraction
GRADE_REPORT_DIR ?= $(BUILD)/grade
GRADE_DB ?= $(FLOW_DIR)/6_final.odb
GRADE_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
GRADE_SLACK_PS ?= 17
.PHONY: grade-report
grade-report:
	@mkdir -p $(GRADE_REPORT_DIR)
	@for file in $(GRADE_DB) $(if $(filter extract,$(GRADE_SPEF_DIR)),,$(GRADE_SPEF_DIR)/SS.spef); do \
	  test -f $$file || { echo "grade-report: no file $$file"; exit 1; }; done
	@echo "flow/report_grade.tcl > $(GRADE_REPORT_DIR)/grade.log"
	@env GRADE_DB=$(GRADE_DB) GRADE_SPEF=$(if $(filter extract,$(GRADE_SPEF_DIR)),extract,$(GRADE_SPEF_DIR)/SS.spef) PLATFORM_DIR=$(PLATFORM_DIR) GRADE_LIBS="$(CELL_LIBS_SLOW) $(MACRO_LIBS)" \
	  GRADE_REPORT=$(GRADE_REPORT_DIR)/grade.rpt GRADE_SLACK_PS=$(GRADE_SLACK_PS) FLOW_SDC=$(FLOW_SDC) SIGNOFF_MODE=func \
	  $(call pnr_run,flow/report_grade.tcl,$(GRADE_REPORT_DIR)/grade.log)
	@cat $(GRADE_REPORT_DIR)/grade.rpt

# Threshold share and leakage at TT after each layout stage
VT_STAGES ?= place cts route 6_final
VT_LIBS = $(subst _SS_,_TT_,$(CELL_LIBS_SLOW))
.PHONY: vt-report
vt-report:
	@mkdir -p $(CELLS_DIR)
	scripts/vt_report.py --libs $(VT_LIBS) --out $(CELLS_DIR)/vt.rpt \
	  --stage $(foreach stage,$(VT_STAGES),$(stage)=$(FLOW_DIR)/$(stage).def)

# Spare cells of a layout: count by type, share of the placed cells and reach from every row
# site, against the targets (SPARES PASS or SPARES FAIL); the case removes the groups around the
# middle of the core and must fail on reach
SPARES_DIR ?= $(BUILD)/spares
SPARES_DB ?= $(FLOW_DIR)/6_final.odb

.PHONY: spares-report spares-case

# A metal-only ECO's list of spare flops renamed to its registers' names, which count as in use
SPARES_RENAMED ?=

spares-report:
	@mkdir -p $(SPARES_DIR)
	@test -f $(SPARES_DB) || { echo "spares-report: no database $(SPARES_DB)"; exit 1; }
	$(call layout_run,flow/report_spares.tcl,$(SPARES_DIR)/spares.log,SPARES_DB=$(SPARES_DB) SPARES_REPORT=$(SPARES_DIR)/spares.rpt SPARES_RENAMED=$(SPARES_RENAMED))
	@cat $(SPARES_DIR)/spares.rpt

spares-case:
	@mkdir -p $(SPARES_DIR)
	@test -f $(SPARES_DB) || { echo "spares-case: no database $(SPARES_DB)"; exit 1; }
	@echo "flow/report_spares.tcl on tests/cases/spares_group_removed.tcl > $(SPARES_DIR)/case.log"
	@if env $(FLOW_ENV) SPARES_DB=$(SPARES_DB) SPARES_REPORT=$(SPARES_DIR)/case.rpt SPARES_CASE=tests/cases/spares_group_removed.tcl \
	  $(call pnr_run,flow/report_spares.tcl,$(SPARES_DIR)/case.log); then \
	  echo "report_spares passed the bad input tests/cases/spares_group_removed.tcl"; exit 1; fi
	@grep -q "SPARES FAIL: .*farther than 25 um" $(SPARES_DIR)/case.rpt || { echo "report_spares stopped on the case without its reach verdict"; exit 1; }
	@grep "SPARES FAIL" $(SPARES_DIR)/case.rpt

# Hold slack at FF by path class: the tree stage's database on the placement estimate against the
# routed database (before its repair) on our extraction, and the tree stage's hold target that each
# class would have needed (doc/plan.rst, Staging in 256x256 macros, Hold). HOLD_CTS_DB and
# HOLD_ROUTE_DB name the databases of another layout.
HOLD_DIR ?= $(BUILD)/hold
HOLD_CTS_DB ?= $(FLOW_DIR)/cts.odb
HOLD_ROUTE_DB ?= $(FLOW_DIR)/route.odb
HOLD_BOUND_PS ?= 25
# The estimate's report reaches further, so that every endpoint that the routed report lists has
# its estimate figure (an endpoint comfortable on the estimate and short once routed counts too)
HOLD_CTS_BOUND_PS ?= 60

.PHONY: hold-classes hold-classes-case

hold-classes:
	@mkdir -p $(HOLD_DIR)
	$(call layout_run,flow/hold_classes.tcl,$(HOLD_DIR)/cts.log,HOLD_DB=$(HOLD_CTS_DB) HOLD_WIRES=placement HOLD_REPORT=$(HOLD_DIR)/cts.txt HOLD_BOUND_PS=$(HOLD_CTS_BOUND_PS))
	$(call layout_run,flow/hold_classes.tcl,$(HOLD_DIR)/route.log,HOLD_DB=$(HOLD_ROUTE_DB) HOLD_WIRES=extract HOLD_REPORT=$(HOLD_DIR)/route.txt HOLD_BOUND_PS=$(HOLD_BOUND_PS))
	scripts/hold_classes.py --estimate $(HOLD_DIR)/cts.txt --routed $(HOLD_DIR)/route.txt | tee $(HOLD_DIR)/classes.txt

# The comparison must fail on a report cut off before its last line
hold-classes-case:
	@if scripts/hold_classes.py --estimate tests/cases/hold_classes_truncated.txt --routed tests/cases/hold_classes_truncated.txt; then \
	  echo "FAIL hold_classes passed tests/cases/hold_classes_truncated.txt"; exit 1; fi
	@echo "PASS hold-classes-case: the truncated report fails"
