# Receive scatter buffer: build, test and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
CONFIG := signoff/rsb.toml

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: help ci bench mutants coverage lock early signoff clean

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     testbench runs on the RTL (sign-off's design and bench checks)"
	@echo "make synth     synthesis"
	@echo "make place     floorplan, power grid and placement"
	@echo "make signoff   every level from a clean checkout to GDS, then the whole sign-off"
	@echo "make model     protocol models (outside CI)"

$(BUILD):
	mkdir -p $(BUILD)

lock: | $(BUILD)
	signoff run $(CONFIG) --only lock --out $(BUILD)/signoff-lock

bench: | $(BUILD)
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants: | $(BUILD)
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff-mutants

coverage: | $(BUILD)
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff-coverage

clean:
	rm -rf $(BUILD)/*
