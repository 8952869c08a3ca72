# The project's own checks of the targets that sign-off does not measure

include tools/tools.mk
include tools/sim.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR := $(BUILD)/checks
CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_SIM_ENV)

.PHONY: checks check-cases reset-x reset-x-rtl reset-x-netlist reset-x-case scan-shift scan-shift-cases \
  layout-targets layout-targets-cases power-activity power-targets power-targets-case power-table power-classes

# Each check runs whatever the others gave, with its own log
checks:
	scripts/run_steps.sh $(CHECKS_DIR)/steps reset-x-rtl reset-x-netlist scan-shift layout-targets power-targets spares-report

check-cases:
	scripts/run_steps.sh $(CHECKS_DIR)/cases reset-x-case scan-shift-cases layout-targets-cases power-targets-case spares-case

scan-shift layout-targets layout-targets-cases: THREADS := $(CHECK_THREADS)
power-targets power-targets-case power-liberty: THREADS := $(CHECK_SIM_PIPE_THREADS)

# Four-state reset, on the synthesized netlist or, with RESET_X_DB, on the netlist of a layout
RESET_X_NETLIST ?= $(SYNTH_DIR)/rsb.v
RESET_X_DB ?= $(FLOW_DIR)/6_final.odb

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	env $(CHECK_ENV) scripts/reset_x.py --design rtl --out $(CHECKS_DIR)/reset_x/rtl

reset-x-netlist: THREADS := $(CHECK_THREADS)
reset-x-netlist:
ifneq ($(RESET_X_DB),)
	@mkdir -p $(CHECKS_DIR)/reset_x/netlist
	@test -f $(RESET_X_DB) || { echo "reset-x-netlist: no database $(RESET_X_DB)"; exit 1; }
	env CHECK_DB=$(RESET_X_DB) CHECK_NETLIST=$(CHECKS_DIR)/reset_x/netlist/layout.v \
	  $(call pnr_run,scripts/write_netlist.tcl,$(CHECKS_DIR)/reset_x/netlist/write_netlist.log)
	env $(CHECK_ENV) scripts/reset_x.py --design netlist --netlist $(CHECKS_DIR)/reset_x/netlist/layout.v \
	  --out $(CHECKS_DIR)/reset_x/netlist
else
	env $(CHECK_ENV) scripts/reset_x.py --design netlist --netlist $(RESET_X_NETLIST) --out $(CHECKS_DIR)/reset_x/netlist
endif

# A control register without its reset must be reported unknown. ECO 1's RTL is the patched copy
# in build/eco1/src, whose splitter the ECO changed, so its case is written against that copy; the
# compact derivatives' cases are the same change to their own copies in build/compact/src and
# build/st256/src.
RESET_X_CASE := tests/cases/reset_x_spare_valid_no_reset$(if $(filter eco1 compact st256,$(GRADE)),_$(GRADE)).patch

reset-x-case:
	env $(CHECK_ENV) scripts/reset_x.py --design rtl --patch $(RESET_X_CASE) \
	  --expect-unknown rx_tready --out $(CHECKS_DIR)/reset_x/case

# Scan shift through every chain of a stitched layout
SCAN_DB ?= $(FLOW_DIR)/6_final.odb
SCAN_ORDER ?= $(FLOW_DIR)/scan_chains.txt
SCAN_CASES := broken:2 gated:1 short_order:3

scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan/design
	@test -f $(SCAN_DB) || { echo "scan-shift: no database $(SCAN_DB)"; exit 1; }
	env CHECK_DB=$(SCAN_DB) CHECK_NETLIST=$(CHECKS_DIR)/scan/design/rsb.v \
	  $(call pnr_run,scripts/write_netlist.tcl,$(CHECKS_DIR)/scan/design/write_netlist.log)
	env $(CHECK_ENV) scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan/design/rsb.v --order $(SCAN_ORDER) \
	  --out $(CHECKS_DIR)/scan/design

# The harness on a small stitched netlist, then on each of its faults
scan-shift-cases:
	tests/cases/scan_tiny.py good $(CHECKS_DIR)/scan/tiny_good
	env $(CHECK_ENV) scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan/tiny_good/rsb.v \
	  --order $(CHECKS_DIR)/scan/tiny_good/scan_chains.txt --out $(CHECKS_DIR)/scan/tiny_good/run
	for case in $(SCAN_CASES); do \
	  variant=$${case%%:*}; chain=$${case#*:}; folder=$(CHECKS_DIR)/scan/tiny_$$variant; \
	  tests/cases/scan_tiny.py $$variant $$folder; \
	  env $(CHECK_ENV) scripts/scan_shift.py --netlist $$folder/rsb.v --order $$folder/scan_chains.txt \
	    --out $$folder/run --expect-fail-chain $$chain || exit 1; \
	done

# Layout targets at every corner and mode: clock gating, SLVT share and utilization once,
# insertion delay and clock-pin slew in each
LAYOUT_DEF ?= $(FLOW_DIR)/6_final.def
LAYOUT_SPEF ?=
LAYOUT_SCENES := SS:func FF:func TT:func SS:shift FF:shift TT:shift
LAYOUT_CASES := layout_ungated_flops:clock_gated_flops layout_slvt_swap:slvt_share \
  layout_slow_clock_root:clock_core_latency layout_clock_slew_limit:clock_path_slew_clk_core

# $(call corner_libs,CORNER)
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# Before extraction, clock wires are estimated on the layer that the flow's settings give them
CLOCK_WIRE_LAYER := $(shell sed -n 's/^set clock_wire_layer \([A-Za-z0-9]*\).*/\1/p' flow/settings.tcl)

# The memories have typical views only, which serve every corner
LAYOUT_ENV := CHECK_CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_SDC=$(FLOW_SDC) CHECK_DEF=$(LAYOUT_DEF) CHECK_SPEF=$(LAYOUT_SPEF) \
  CHECK_LIBS_SS="$(call corner_libs,SS) $(MACRO_LIBS)" CHECK_LIBS_FF="$(call corner_libs,FF) $(MACRO_LIBS)" \
  CHECK_LIBS_TT="$(call corner_libs,TT) $(MACRO_LIBS)"

layout-targets:
	@mkdir -p $(CHECKS_DIR)/layout
	@status=0; \
	for scene in $(LAYOUT_SCENES); do \
	  corner=$${scene%%:*}; mode=$${scene#*:}; log=$(CHECKS_DIR)/layout/$${corner}_$$mode.log; \
	  structure=$$([ $$scene = SS:func ] && echo 1 || echo 0); \
	  echo "scripts/layout_targets.tcl $$corner $$mode > $$log"; \
	  env $(LAYOUT_ENV) CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_STRUCTURE=$$structure CHECK_WORK_DIR=$(CHECKS_DIR)/layout \
	    $(call pnr_run,scripts/layout_targets.tcl,$$log) || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL|NOTE) ' $$log || true; \
	  grep -q '^DONE layout_targets' $$log || { echo "layout_targets: $$corner $$mode ended without its verdict"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "PASS layout_targets"; else echo "FAIL layout_targets"; exit 1; fi

# Each bad input must fail its own target
layout-targets-cases:
	@mkdir -p $(CHECKS_DIR)/layout
	@for case in $(LAYOUT_CASES); do \
	  input=tests/cases/$${case%%:*}.tcl; target=$${case#*:}; log=$(CHECKS_DIR)/layout/case_$${case%%:*}.log; \
	  echo "scripts/layout_targets.tcl SS func with $$input > $$log"; \
	  if env $(LAYOUT_ENV) CHECK_CORNER=SS SIGNOFF_MODE=func CHECK_STRUCTURE=1 CHECK_CASE=$$input CHECK_WORK_DIR=$(CHECKS_DIR)/layout \
	    $(call pnr_run,scripts/layout_targets.tcl,$$log); then \
	    echo "FAIL layout_targets bad input $$input passed"; exit 1; fi; \
	  grep -q "^FAIL $$target:" $$log || { echo "FAIL layout_targets bad input $$input: no FAIL $$target"; exit 1; }; \
	  grep -E "^FAIL $$target:" $$log; \
	  echo "PASS layout_targets bad input $$input fails $$target"; \
	done

# Power at the typical corner over the idle, quarter-load and full-load windows of the testbench.
# The netlist and the layout must come from the same stage. Layout files are never prerequisites
# here, so that no check starts a layout stage.
POWER_DB ?= $(FLOW_DIR)/6_final.odb
POWER_DEF ?= $(FLOW_DIR)/6_final.def
POWER_SPEF ?=
POWER_DIR := $(CHECKS_DIR)/power
POWER_NETLIST := $(POWER_DIR)/rsb.v
# The memories' enabled power of the grade
POWER_LIMITS := signoff/$(SIGNOFF_NAME).limits.toml
POWER_SCOPE := rsb_power_top/bench/dut

# A window with traffic opens at steady state, one longest write response after the first
# completion, and POWER_START_OFFSET_NS opens it later still. The report holds a window's whole
# activity in memory (5.8 GB for 27 us at quarter load), and 5 us at full load took 7 minutes to
# simulate and report, so each window is recorded over at most POWER_LONGEST_NS. Zero records the
# rest of every window.
POWER_LONGEST_NS ?= 5000
POWER_START_OFFSET_NS ?= 0
POWER_ENV := $(LAYOUT_ENV) CHECK_DEF=$(POWER_DEF) CHECK_SPEF=$(POWER_SPEF) CHECK_VCD_SCOPE=$(POWER_SCOPE)

# Netlist of the layout and the windows of the three runs on it
power-activity: THREADS := $(CHECK_THREADS)
power-activity:
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_DB) || { echo "power-activity: no database $(POWER_DB)"; exit 1; }
	env CHECK_DB=$(POWER_DB) CHECK_NETLIST=$(POWER_NETLIST) \
	  $(call pnr_run,scripts/write_netlist.tcl,$(POWER_DIR)/write_netlist.log)
	env $(CHECK_ENV) scripts/power_activity.py --netlist $(POWER_NETLIST) --out $(POWER_DIR)/activity \
	  --period-ns $(CORE_PERIOD_NS)

# $(call power_report,RUN,FOLDER,CASE,ENVIRONMENT)
# The simulator writes each window's activity into a pipe that the report reads as it comes, since
# the full-load window alone would fill tens of gigabytes. A recorder left waiting is stopped.
power_report = echo "scripts/power_report.tcl $(1) > $(2)/$(1).log" && \
  activity=$(POWER_DIR)/activity/$(1).vcd && rm -f $$activity && mkfifo $$activity && \
  { env PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_SIM_PIPE_ENV) scripts/power_activity.py --netlist $(POWER_NETLIST) \
    --out $(POWER_DIR)/activity --record $(1) --period-ns $(CORE_PERIOD_NS) --longest-ns $(POWER_LONGEST_NS) --start-offset-ns $(POWER_START_OFFSET_NS) \
    > $(2)/$(1)_activity.log 2>&1 & } && recorder=$$! && \
  { env $(POWER_ENV) $(4) CHECK_RUN=$(1) CHECK_VCD=$$activity CHECK_CASE=$(3) CHECK_WORK_DIR=$(2) \
    $(call pnr_run,scripts/power_report.tcl,$(2)/$(1).log) || echo "power report $(1) failed"; } && \
  { kill $$recorder 2> /dev/null || true; } && { wait $$recorder || cat $(2)/$(1)_activity.log; } && rm -f $$activity

power-targets: power-activity
	@mkdir -p $(POWER_DIR)/reports
	@$(call power_report,idle,$(POWER_DIR)/reports,)
	@$(call power_report,quarter,$(POWER_DIR)/reports,)
	@$(call power_report,workload,$(POWER_DIR)/reports,)
	scripts/power_targets.py --reports $(POWER_DIR)/reports --limits $(POWER_LIMITS)

# Power of the full-load window by the cause of each cell
power-classes: power-activity
	@mkdir -p $(POWER_DIR)/classes
	@$(call power_report,workload,$(POWER_DIR)/classes,,POWER_CLASSES=1)
	@grep -h "^CLASS" $(POWER_DIR)/classes/workload.log || { echo "power-classes: no classes in the report"; exit 1; }

# The full-load window with the kit's own memory timing views, whose clock and pin energies and
# leakage the flow's copies leave out (flow/macro_liberty.tcl): the memories' power by their
# Liberty, beside the specification's figures that power-targets counts
POWER_KIT_MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
POWER_KIT_LIBS_TT = $(call corner_libs,TT) $(POWER_KIT_MACRO_LIBS)

.PHONY: power-liberty
power-liberty: power-activity
	@mkdir -p $(POWER_DIR)/liberty
	@$(call power_report,workload,$(POWER_DIR)/liberty,,CHECK_LIBS_TT="$(POWER_KIT_LIBS_TT)" POWER_MEMORY_POWER=1)
	@grep -h "^FIGURE power_workload_macro_\|^MACRO \|u_macro$$" $(POWER_DIR)/liberty/workload.log || { echo "power-liberty: no memory figures in the report"; exit 1; }

# Clock gates held open in the idle window must fail the idle target. The quarter-load and
# full-load reports are those of the last power-targets run.
power-targets-case: power-activity
	@mkdir -p $(POWER_DIR)/case
	@for run in quarter workload; do \
	  for log in $$run.log $${run}_activity.log; do \
	    test -f $(POWER_DIR)/reports/$$log || { echo "power-targets-case: run make power-targets first"; exit 1; }; \
	    cp $(POWER_DIR)/reports/$$log $(POWER_DIR)/case/; \
	  done; \
	done
	@$(call power_report,idle,$(POWER_DIR)/case,tests/cases/power_gates_open.tcl)
	@if scripts/power_targets.py --reports $(POWER_DIR)/case --limits $(POWER_LIMITS) > $(POWER_DIR)/case/verdict.txt; then \
	  cat $(POWER_DIR)/case/verdict.txt; echo "FAIL power_targets bad input tests/cases/power_gates_open.tcl passed"; exit 1; fi
	@cat $(POWER_DIR)/case/verdict.txt
	@grep -q "^FAIL power_idle:" $(POWER_DIR)/case/verdict.txt || { echo "FAIL power_targets bad input: no FAIL power_idle"; exit 1; }
	@echo "PASS power_targets bad input tests/cases/power_gates_open.tcl fails power_idle"

# Table of the three windows for doc/power.rst, from the reports of the last power-targets run
power-table:
	@test -f $(POWER_DIR)/reports/workload.log || { echo "power-table: run make power-targets first"; exit 1; }
	scripts/power_table.py --reports $(POWER_DIR)/reports --limits $(POWER_LIMITS) --windows $(POWER_DIR)/activity/windows.txt \
	  --out $(POWER_DIR)/table.rst --layout "$(POWER_DEF) $(if $(POWER_SPEF),with $(POWER_SPEF),with the report's own extraction)"
