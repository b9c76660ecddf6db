# Project checks beside the sign-off command: flat timing, clock trees and floorplan targets,
# each with a run on a bad input that must fail

# Final databases, and the netlists and parasitics that signoff writes for each level
FINAL_PORT_ODB ?= build/sqm_port/results/asap7/sqm_port/eco/6_final.odb
FINAL_TOP_ODB ?= build/sqm_top/results/asap7/sqm_top/eco/6_final.odb
SIGNOFF_PORT_OUT ?= build/signoff/sqm_port
SIGNOFF_TOP_OUT ?= build/signoff/sqm_top
FINAL_PORT_NETLIST ?= $(SIGNOFF_PORT_OUT)/layout/final.v
FINAL_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
FINAL_PORT_PARASITICS ?= $(SIGNOFF_PORT_OUT)/parasitics
FINAL_TOP_PARASITICS ?= $(SIGNOFF_TOP_OUT)/parasitics
PORT_REPORT ?= $(SIGNOFF_PORT_OUT)/report.json
TOP_REPORT ?= $(SIGNOFF_TOP_OUT)/report.json

# Development only: NO_PARASITICS=1 times placed netlists without SPEF, and says so
NO_PARASITICS ?= 0

CHECK_WORK = build/flat
CHECK_MODES = fast slow shift
CHECK_CORNERS = SS FF
STA = sta -no_init -exit
CHECK_OPENROAD = openroad -no_init -exit -threads 2

# What each run prints: figures and verdicts, without the libraries' own warnings
CHECK_LINES = grep -E '^(flat|clock|  |FAIL|NOTE|CANNOT|FLAT|CLOCK)'

# One sta run; $(1) script, $(2) level, $(3) mode, $(4) corner, $(5) top netlist, $(6) top
# SPEF, $(7) log. Each run writes its Liberty copies in a scratch folder named after its log, so
# that the checks can run side by side.
check_run = CHECK_LEVEL=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) \
  CHECK_WORK=$$(dirname $(7))/scratch_$$(basename $(7) .log) \
  TOP_NETLIST=$(5) PORT_NETLIST=$(FINAL_PORT_NETLIST) TOP_SPEF=$(6) \
  PORT_SPEF=$(FINAL_PORT_PARASITICS)/$(4).spef NO_PARASITICS=$(NO_PARASITICS) \
  $(STA) flow/checks/$(1) > $(7) 2>&1

.PHONY: flat-timing clock-tree floorplan-targets flat-timing-bad clock-tree-bad floorplan-targets-bad

flat-timing:
	@mkdir -p $(CHECK_WORK)/sqm_top
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_WORK)/sqm_top/flat_$${mode}_$$corner.log; \
	  $(call check_run,flat_timing.tcl,sqm_top,$$mode,$$corner,$(FINAL_TOP_NETLIST),$(FINAL_TOP_PARASITICS)/$$corner.spef,$$log) \
	    || status=1; \
	  $(CHECK_LINES) $$log; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; echo "flat-timing: PASS"

clock-tree:
	@mkdir -p $(CHECK_WORK)/sqm_top $(CHECK_WORK)/sqm_port
	@status=0; for level in sqm_top sqm_port; do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_WORK)/$$level/clock_$${mode}_$$corner.log; \
	  $(call check_run,clock_tree.tcl,$$level,$$mode,$$corner,$(FINAL_TOP_NETLIST),$(FINAL_TOP_PARASITICS)/$$corner.spef,$$log) \
	    || status=1; \
	  $(CHECK_LINES) $$log; \
	done; done; done; \
	if [ $$status -ne 0 ]; then echo "clock-tree: FAIL"; exit 1; fi; echo "clock-tree: PASS"

floorplan-targets:
	@mkdir -p $(CHECK_WORK)
	@status=0; \
	PORT_ODB=$(FINAL_PORT_ODB) TOP_ODB=$(FINAL_TOP_ODB) $(CHECK_OPENROAD) flow/checks/floorplan_targets.tcl \
	  > $(CHECK_WORK)/floorplan_targets.log 2>&1 || status=1; \
	grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO ORD)' $(CHECK_WORK)/floorplan_targets.log; \
	python3 flow/checks/ir_total.py $(PORT_REPORT) $(TOP_REPORT) || status=1; \
	if [ $$status -ne 0 ]; then echo "floorplan-targets: FAIL"; exit 1; fi; echo "floorplan-targets: PASS"

# Bad inputs
# Each is made from the same inputs as the check, so that it runs wherever the check runs.
# The check must fail, and for the reason that the bad input carries.
BAD_WORK = $(CHECK_WORK)/bad
bad_spef = $(if $(filter 1,$(NO_PARASITICS)),,$(FINAL_TOP_PARASITICS)/SS.spef $(1))

# Twelve hold buffers in front of partition 3's desc_pop input: a path that crosses the boundary,
# which only the flat run times whole
flat-timing-bad:
	@mkdir -p $(BAD_WORK)/sqm_top
	python3 tests/cases/flat/late_pin.py $(FINAL_TOP_NETLIST) $(BAD_WORK)/top_late_data.v 3 desc_pop 12 \
	  $(call bad_spef,$(BAD_WORK)/top_late_data_SS.spef)
	@if $(call check_run,flat_timing.tcl,sqm_top,fast,SS,$(BAD_WORK)/top_late_data.v,$(BAD_WORK)/top_late_data_SS.spef,$(BAD_WORK)/flat_timing.log); \
	then status=0; else status=1; fi; \
	$(CHECK_LINES) $(BAD_WORK)/flat_timing.log; \
	if [ $$status -eq 0 ]; then echo "flat-timing-bad: the check passed on the bad input"; exit 1; fi
	@grep -q '^FAIL fast SS setup: WNS -' $(BAD_WORK)/flat_timing.log
	@grep -q -E '^  worst setup +-[0-9.]+ ps  .* -> u_port\[3\]\.u_partition/' $(BAD_WORK)/flat_timing.log
	@! grep -q -E '^CANNOT RUN|^FAIL (constraint|check_setup)' $(BAD_WORK)/flat_timing.log
	@echo "flat-timing-bad: the flat run failed on setup into partition 3, as it must"

# Three hold buffers in partition 5's core_clk branch, ahead of its pin
clock-tree-bad:
	@mkdir -p $(BAD_WORK)/sqm_top
	python3 tests/cases/flat/late_pin.py $(FINAL_TOP_NETLIST) $(BAD_WORK)/top_late_clock.v 5 core_clk 3 \
	  $(call bad_spef,$(BAD_WORK)/top_late_clock_SS.spef)
	@if $(call check_run,clock_tree.tcl,sqm_top,fast,SS,$(BAD_WORK)/top_late_clock.v,$(BAD_WORK)/top_late_clock_SS.spef,$(BAD_WORK)/clock_tree.log); \
	then status=0; else status=1; fi; \
	$(CHECK_LINES) $(BAD_WORK)/clock_tree.log; \
	if [ $$status -eq 0 ]; then echo "clock-tree-bad: the check passed on the bad input"; exit 1; fi
	@grep -q '^FAIL sqm_top fast SS core_clk skew' $(BAD_WORK)/clock_tree.log
	@grep -q -E '^  latest   u_port\[5\]\.u_partition/' $(BAD_WORK)/clock_tree.log
	@! grep -q -E '^CANNOT RUN|^FAIL .*(rx_|no arrival|reaches no)' $(BAD_WORK)/clock_tree.log
	@echo "clock-tree-bad: core_clk skew failed on partition 5's late branch, as it must"

# Partition 1 moved 6 um east, which widens its channel to partition 0 by as much, and a top
# report whose IR drop is 3 points higher
floorplan-targets-bad:
	@mkdir -p $(BAD_WORK)
	SOURCE_ODB=$(FINAL_TOP_ODB) BAD_ODB=$(BAD_WORK)/top_moved.odb $(CHECK_OPENROAD) tests/cases/flat/move_partition.tcl
	python3 tests/cases/flat/raise_ir.py $(TOP_REPORT) $(BAD_WORK)/top_report.json 3.0
	@! PORT_ODB=$(FINAL_PORT_ODB) TOP_ODB=$(BAD_WORK)/top_moved.odb $(CHECK_OPENROAD) flow/checks/floorplan_targets.tcl \
	  > $(BAD_WORK)/floorplan.log 2>&1
	@! python3 flow/checks/ir_total.py $(PORT_REPORT) $(BAD_WORK)/top_report.json >> $(BAD_WORK)/floorplan.log 2>&1
	@grep -E '^(FAIL|channel|ir drop|FLOORPLAN|IR)' $(BAD_WORK)/floorplan.log
	@grep -q -E '^FAIL channel between u_port\[0\]\.u_partition and u_port\[1\]\.u_partition is ' $(BAD_WORK)/floorplan.log
	@grep -q '^FAIL static IR drop of both levels' $(BAD_WORK)/floorplan.log
	@! grep -q -E 'CANNOT RUN|^FAIL (partition utilization|SLVT)' $(BAD_WORK)/floorplan.log
	@echo "floorplan-targets-bad: the wide channel and the IR drop both failed, as they must"
