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
REPAIR_SPEF_DIR ?= build/signoff/rsb/parasitics

.PHONY: repair-report

repair-report:
	@mkdir -p $(REPAIR_DIR)
	@for file in $(REPAIR_DB) $(REPAIR_ROUTE_DB) $(REPAIR_CTS_DB) $(REPAIR_NETLIST) $(REPAIR_SPEF_DIR)/SS.spef $(REPAIR_SPEF_DIR)/FF.spef; do \
	  test -f $$file || { echo "repair-report: no file $$file"; exit 1; }; done
	$(call layout_run,flow/report_repair.tcl,$(REPAIR_DIR)/cts.log,REPAIR_PART=cts REPAIR_DB=$(REPAIR_CTS_DB) REPAIR_REPORT=$(REPAIR_DIR)/cts.rpt)
	$(call layout_run,flow/report_repair.tcl,$(REPAIR_DIR)/route.log,REPAIR_PART=route REPAIR_DB=$(REPAIR_ROUTE_DB) REPAIR_REPORT=$(REPAIR_DIR)/route.rpt)
	$(call layout_run,flow/report_repair.tcl,$(REPAIR_DIR)/layout.log,REPAIR_PART=layout REPAIR_DB=$(REPAIR_DB) REPAIR_NETLIST=$(REPAIR_NETLIST) REPAIR_SPEF_DIR=$(REPAIR_SPEF_DIR) REPAIR_REPORT=$(REPAIR_DIR)/layout.rpt)
	@cat $(REPAIR_DIR)/cts.rpt $(REPAIR_DIR)/route.rpt $(REPAIR_DIR)/layout.rpt
