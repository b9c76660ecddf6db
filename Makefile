# Piddock-SQM: top-level targets
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: help ci test bench early lock model signoff clean

help:
	@echo "make test       what CI runs: lock, design, bench (and mutants) on both levels, the CI flow and the floorplan check"
	@echo "make bench      the top-level testbench through signoff on both levels"
	@echo "make model      the Murphi models of the window protocol (outside CI)"
	@echo "make early      signoff --early on both levels"

ci test: lock bench ci-flow early check-floorplan check-floorplan-bad

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/sqm_port.toml -j $(JOBS) --only lock,design,bench --out build/signoff/sqm_port.bench
	$(SIGNOFF) run signoff/sqm_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/sqm_top.bench

-include model/Makefile.model
-include Makefile.flow
-include tests/mode_switch.mk
