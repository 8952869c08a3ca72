# The patched bench's queue_enable run on the netlist of an ECO's layout
#
# Include after scripts/checks.mk and eco/eco.mk, whose simulator settings and source folder this uses.

.PHONY: gate-queue-enable gate-queue-enable-case

GATE_BENCH_DIR := $(BUILD)/checks/gate_bench
GATE_BENCH_RUN := +test=queue_enable
GATE_BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])')

# The netlist of the final layout, or with GATE_BENCH_DB empty a netlist as it stands
GATE_BENCH_DB ?= $(FLOW_DIR)/6_final.odb
GATE_BENCH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

# ECO 1's write strobe gate made its dual. The compact derivatives are laid out from the patched RTL
# and have no gate of that name, so their bad input loses the writes to one enable bit instead.
GATE_BENCH_CASE ?= tests/cases/gate_bench_enable_bit.tcl

# $(call gate_bench_run,NETLIST,FOLDER,OPTIONS)
gate_bench_run = env $(CHECK_ENV) scripts/gate_bench.py --netlist $(1) --bench $(GATE_BENCH_FILES) \
  --plusargs "$(GATE_BENCH_RUN)" --period-ns $(CORE_PERIOD_NS) --out $(2) $(3)

gate-queue-enable gate-queue-enable-case: THREADS := $(CHECK_THREADS)

gate-queue-enable: $(ECO_BUILD)/src/applied
	@test -n "$(filter eco1 compact st256,$(GRADE))" || { echo "gate-queue-enable: only GRADE=eco1, compact or st256 has the queue_enable run"; exit 1; }
	@mkdir -p $(GATE_BENCH_DIR)/design
	@rm -f $(GATE_BENCH_DIR)/design/rsb.v
ifneq ($(GATE_BENCH_DB),)
	@test -f $(GATE_BENCH_DB) || { echo "gate-queue-enable: no database $(GATE_BENCH_DB)"; exit 1; }
	env CHECK_DB=$(GATE_BENCH_DB) CHECK_NETLIST=$(GATE_BENCH_DIR)/design/rsb.v \
	  $(call pnr_run,scripts/write_netlist.tcl,$(GATE_BENCH_DIR)/design/write_netlist.log)
	$(call gate_bench_run,$(GATE_BENCH_DIR)/design/rsb.v,$(GATE_BENCH_DIR)/design)
else
	@test -f $(GATE_BENCH_NETLIST) || { echo "gate-queue-enable: no netlist $(GATE_BENCH_NETLIST)"; exit 1; }
	$(call gate_bench_run,$(GATE_BENCH_NETLIST),$(GATE_BENCH_DIR)/design)
endif

# The same run on the layout with the bad input applied must be failed by the bench
gate-queue-enable-case: $(ECO_BUILD)/src/applied
	@test -n "$(filter eco1 compact st256,$(GRADE))" || { echo "gate-queue-enable-case: only GRADE=eco1, compact or st256 has the queue_enable run"; exit 1; }
	@test -f "$(GATE_BENCH_DB)" || { echo "gate-queue-enable-case: no database '$(GATE_BENCH_DB)' for the bad input"; exit 1; }
	@mkdir -p $(GATE_BENCH_DIR)/case
	@rm -f $(GATE_BENCH_DIR)/case/rsb.v
	env CHECK_DB=$(GATE_BENCH_DB) CHECK_CASE=$(GATE_BENCH_CASE) CHECK_NETLIST=$(GATE_BENCH_DIR)/case/rsb.v \
	  $(call pnr_run,tests/cases/gate_bench_netlist.tcl,$(GATE_BENCH_DIR)/case/write_netlist.log)
	@grep '^Bad input' $(GATE_BENCH_DIR)/case/write_netlist.log || { echo "gate-queue-enable-case: $(GATE_BENCH_CASE) changed nothing"; exit 1; }
	$(call gate_bench_run,$(GATE_BENCH_DIR)/case/rsb.v,$(GATE_BENCH_DIR)/case,--expect-fail)
	@echo "PASS gate-queue-enable-case: $(GATE_BENCH_CASE) fails the $(GATE_BENCH_RUN) run"

# The derivative with 256x256 staging macros numbers them 0, 2, 4 and 6 (doc/interface.rst, Memory
# BIST), and its bist run puts a stuck bit into each. On the final netlist with the BIST error bits
# of memories 2 and 6 swapped, that run must fail.
.PHONY: bist-map-case
bist-map-case:
	@test "$(GRADE)" = st256 || { echo "bist-map-case: only GRADE=st256 has the 256x256 staging memories"; exit 1; }
	$(MAKE) --no-print-directory gate-queue-enable-case GATE_BENCH_RUN=+test=bist \
	  GATE_BENCH_CASE=tests/cases/bist_map_swapped.tcl GATE_BENCH_DIR=$(BUILD)/checks/bist_map
