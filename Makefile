# Piddock-SQM: top-level targets
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: help test function bench early early-port early-top synth-top-early lock

help:
	@echo "make test       what CI runs: lock, design, bench (and mutants) on both levels, the CI flow and the floorplan check"
	@echo "make bench      the top-level testbench through signoff on both levels"
	@echo "make model      the Murphi models of the window protocol (outside CI)"
	@echo "make early      signoff --early on both levels"

test: lock function ci-flow early check-floorplan check-floorplan-bad

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/sqm_port.toml -j $(JOBS) --only lock,design,bench --out build/signoff/sqm_port.bench
	$(SIGNOFF) run signoff/sqm_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/sqm_top.bench

# What CI runs of the function group: the bench, then the mutants
function:
	$(SIGNOFF) run signoff/sqm_port.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/sqm_port.function
	$(SIGNOFF) run signoff/sqm_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/sqm_top.function

# Constraints and taps before routing: the partition on its CI placement, the top on its netlist
early: early-port early-top

early-port: ci-flow
	$(SIGNOFF) run signoff/sqm_port.toml -j $(JOBS) --early build/flow/ci/results/asap7/sqm_port/base/3_3_place_gp.odb \
	  --out build/signoff/sqm_port.early

early-top: synth-top-early
	$(SIGNOFF) run signoff/sqm_top.toml -j $(JOBS) --early build/flow/top_early/sqm_top.v \
	  --out build/signoff/sqm_top.early

-include model/Makefile.model
-include Makefile.flow
-include tests/mode_switch.mk

synth-top-early:
	mkdir -p build/flow/top_early
	EARLY_DIR=build/flow/top_early yosys -c flow/sqm_top/synth_early.tcl > build/flow/top_early/synth.log 2>&1 \
	  || { tail -20 build/flow/top_early/synth.log; exit 1; }
