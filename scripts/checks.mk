# The project's own checks of the targets that sign-off does not measure

include tools/tools.mk
include tools/sim.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR := build/checks
CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_SIM_ENV)

.PHONY: checks check-cases reset-x reset-x-rtl reset-x-netlist reset-x-case scan-shift scan-shift-cases

checks: reset-x scan-shift

check-cases: reset-x-case scan-shift-cases

scan-shift: THREADS := $(CHECK_THREADS)

# Four-state reset
RESET_X_NETLIST ?= build/synth/rsb.v

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	env $(CHECK_ENV) scripts/reset_x.py --design rtl --out $(CHECKS_DIR)/reset_x/rtl

reset-x-netlist:
	env $(CHECK_ENV) scripts/reset_x.py --design netlist --netlist $(RESET_X_NETLIST) --out $(CHECKS_DIR)/reset_x/netlist

# A control register without its reset must be reported unknown
reset-x-case:
	env $(CHECK_ENV) scripts/reset_x.py --design rtl --patch tests/cases/reset_x_spare_valid_no_reset.patch \
	  --expect-unknown rx_tready --out $(CHECKS_DIR)/reset_x/case

# Scan shift through every chain of a stitched layout
SCAN_DB ?= build/flow/place.odb
SCAN_ORDER ?= build/flow/scan_chains.txt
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
