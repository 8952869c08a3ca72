# The project's own checks of the targets that sign-off does not measure

include tools/tools.mk
include tools/sim.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR := build/checks
CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_SIM_ENV)

.PHONY: checks check-cases reset-x reset-x-rtl reset-x-netlist reset-x-case

checks: reset-x

check-cases: reset-x-case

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
