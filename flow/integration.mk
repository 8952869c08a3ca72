# Figures for the integration notes (doc/integration.rst), read off a finished layout
#
# No layout file is a prerequisite, so these targets never start a layout stage. By default they
# read the final layout and the parasitics of the last whole sign-off run.

include tools/tools.mk

INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_DB ?= $(FLOW_DIR)/6_final.odb
INTEGRATION_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
INTEGRATION_MACRO_LIBS ?= $(MACRO_LIBS)
INTEGRATION_THREADS ?= 4

# Corner and mode of each timing session, one session at a time
INTEGRATION_SCENES := SS-func FF-func SS-shift FF-shift
INTEGRATION_LIBS_SS = $(CELL_LIBS_SLOW) $(INTEGRATION_MACRO_LIBS)
INTEGRATION_LIBS_FF = $(CELL_LIBS_FAST) $(INTEGRATION_MACRO_LIBS)

.PHONY: integration integration-pins integration-ports $(addprefix integration-ports-,$(INTEGRATION_SCENES))
.NOTPARALLEL: integration integration-ports

integration: integration-pins integration-ports

integration-pins integration-ports-%: THREADS := $(INTEGRATION_THREADS)

# Outline, pins by side and layer, supply straps and bumps
integration-pins:
	@mkdir -p $(INTEGRATION_DIR)
	@test -f $(INTEGRATION_DB) || { echo "integration-pins: no layout $(INTEGRATION_DB)"; exit 1; }
	@echo "flow/report_pins.tcl > $(INTEGRATION_DIR)/pins.log"
	@env $(FLOW_ENV) INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_REPORT=$(INTEGRATION_DIR)/pins.rpt \
	  $(call pnr_run,flow/report_pins.tcl,$(INTEGRATION_DIR)/pins.log)
	@cat $(INTEGRATION_DIR)/pins.rpt

integration-ports: $(addprefix integration-ports-,$(INTEGRATION_SCENES))

# Slack and register clock arrival at each port group, in one corner and mode
$(addprefix integration-ports-,$(INTEGRATION_SCENES)): integration-ports-%:
	@mkdir -p $(INTEGRATION_DIR)
	@test -f $(INTEGRATION_DB) || { echo "integration-ports: no layout $(INTEGRATION_DB)"; exit 1; }
	@echo "flow/report_ports.tcl $* > $(INTEGRATION_DIR)/ports_$*.log"
	@env INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_CORNER=$(word 1,$(subst -, ,$*)) \
	  INTEGRATION_SPEF=$(INTEGRATION_SPEF_DIR)/$(word 1,$(subst -, ,$*)).spef \
	  INTEGRATION_LIBS="$(INTEGRATION_LIBS_$(word 1,$(subst -, ,$*)))" \
	  INTEGRATION_REPORT=$(INTEGRATION_DIR)/ports_$*.rpt FLOW_SDC=$(FLOW_SDC) SIGNOFF_MODE=$(word 2,$(subst -, ,$*)) \
	  $(call pnr_run,flow/report_ports.tcl,$(INTEGRATION_DIR)/ports_$*.log)
	@cat $(INTEGRATION_DIR)/ports_$*.rpt
