# Piddock-SQM: top-level targets
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: help test function bench early early-port early-top synth-top-early lock signoff release signoff-port \
  signoff-top mode-switch-final

help:
	@echo "make test       what CI runs: lock, design, bench, coverage and mutants on both levels, the CI flow and the floorplan check"
	@echo "make bench      the top-level testbench through signoff on both levels"
	@echo "make model      the Murphi models of the window protocol (outside CI)"
	@echo "make early      signoff --early on both levels"
	@echo "make signoff    both levels to GDS, signoff run on each, then the project's own checks (hours)"
	@echo "make release    signoff run --release on both built levels, after the figures are recorded"

test: lock function ci-flow early check-floorplan check-floorplan-bad check-drt-report

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/sqm_port.toml -j $(JOBS) --only lock,design,bench --out build/signoff/sqm_port.bench
	$(SIGNOFF) run signoff/sqm_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/sqm_top.bench

# What CI runs of the function group: the bench, coverage and the mutants of both levels
function:
	$(SIGNOFF) run signoff/sqm_port.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/sqm_port.function
	$(SIGNOFF) run signoff/sqm_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/sqm_top.function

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
-include tests/mode_switch_top.mk
-include tests/scan_shift.mk
-include tests/four_state.mk
-include tests/tas_checks.mk
-include flow/checks.mk
-include flow/handoff.mk
-include tests/stopped_clock_top.mk
-include tests/reset_skew.mk
-include tests/reset_at_pop.mk

# Sign-off
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures.
# SIGNOFF_RECORD=--release applies the release bars (make release runs both levels so). A release
# compares the figures with runs/signoff.csv, and signoff refuses --record in the same run, so a
# change that moves the figures is recorded and committed before its release run.
# Both levels are built to GDS, the partition's run comes first so that the top's levels check
# sees it, and the project's own checks follow. Every step runs even when an earlier one fails,
# and the target fails at the end if any did.
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_STEPS = signoff-port signoff-top flat-timing clock-tree floorplan-targets scan-shift \
  four-state mode-switch-final mode-switch-timed mode-switch-top stopped-clock-top

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-port: eco-port
	$(SIGNOFF) run signoff/sqm_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top: eco-top
	$(SIGNOFF) run signoff/sqm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Release: both levels' sign-off runs with the release bars, on the layouts already built
release:
	$(MAKE) --no-print-directory signoff-port signoff-top SIGNOFF_RECORD=--release

mode-switch-final:
	$(MAKE) --no-print-directory mode-switch \
	  MODE_SWITCH_NETLIST=$(CURDIR)/build/sqm_port/results/asap7/sqm_port/eco/6_final.v

synth-top-early:
	mkdir -p build/flow/top_early
	EARLY_DIR=build/flow/top_early yosys -c flow/sqm_top/synth_early.tcl > build/flow/top_early/synth.log 2>&1 \
	  || { tail -20 build/flow/top_early/synth.log; exit 1; }

# Release 1.1's model of the feed-order timeout runs with the window models
-include eco/model.mk
model: model-feed-timeout
