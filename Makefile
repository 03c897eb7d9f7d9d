# Forecourt-RTR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := link_port local_port router
BUILD  := build

include tools/flow.mk
-include mk/synth.mk
-include mk/layout.mk
-include mk/checks.mk
-include mk/top.mk
-include mk/scan.mk
-include mk/signoff.mk
-include mk/final.mk
-include mk/drop.mk
-include mk/gated.mk
-include mk/gating.mk
-include mk/power_groups.mk
-include mk/formal.mk
-include mk/reset.mk

.PHONY: help model-test unit bench ci

help:
	@echo "make model-test   reference model self-checks"
	@echo "make unit         unit testbenches"
	@echo "make bench        top-level testbench, every run"
	@echo "make synth        synthesis of every level"
	@echo "make place        floorplan and placement of every level"
	@echo "make ci           the checks that CI runs"

# Check the reference model
model-test:
	python3 model/test_model.py

# Run the unit testbenches
unit:
	bash tb/unit/run.sh

# Run the top-level testbench
bench:
	bash tb/run_bench.sh

# Run what CI runs
ci:
	bash .ci/run
