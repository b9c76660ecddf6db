# Release 1.1: the ECO top built on release 1.0's final database, its sign-off run and the
# project's own checks on it. It starts from release 1.0's final top and its sign-off extraction, so
# it follows make signoff, which still builds and signs off release 1.0.
ECO_TOP_FINAL = build/sqm_top_eco/layout/results/asap7/sqm_top/eco11
ECO_SIGNOFF_OUT = build/signoff/sqm_top_eco
ECO_CHECK_VARS = FINAL_TOP_ODB=$(ECO_TOP_FINAL)/6_final.odb FINAL_TOP_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v \
  FINAL_TOP_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics TOP_REPORT=$(ECO_SIGNOFF_OUT)/report.json CHECK_WORK=build/flat_eco
ECO_NETLIST_VARS = SCAN_SHIFT_TOP_NETLIST=$(CURDIR)/$(ECO_TOP_FINAL)/6_final.v \
  FOUR_STATE_TOP_NETLIST=$(CURDIR)/$(ECO_TOP_FINAL)/6_final.v MODE_SWITCH_TOP_NETLIST=$(CURDIR)/$(ECO_TOP_FINAL)/6_final.v \
  MODE_SWITCH_TOP_DIR=$(CURDIR)/build/modesw_top_eco SCAN_SHIFT_DIR=$(CURDIR)/build/dft_eco/scan_shift \
  FOUR_STATE_DIR=$(CURDIR)/build/dft_eco/four_state STOPPED_CLOCK_TOP_NETLIST=$(CURDIR)/$(ECO_TOP_FINAL)/6_final.v
SIGNOFF_ECO_STEPS = signoff-port signoff-top-eco flat-timing-eco clock-tree-eco floorplan-targets-eco \
  scan-shift-eco four-state-eco mode-switch-top-eco stopped-clock-top-eco stopped-clock-top-1-0

.PHONY: signoff-eco release-eco signoff-top-eco flat-timing-eco clock-tree-eco floorplan-targets-eco \
  scan-shift-eco four-state-eco mode-switch-top-eco stopped-clock-top-eco

signoff-eco:
	@failed=""; \
	for step in $(SIGNOFF_ECO_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: every step passed"

signoff-top-eco: eco-top-11
	$(SIGNOFF) run signoff/sqm_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

release-eco:
	$(MAKE) --no-print-directory signoff-port signoff-top-eco SIGNOFF_RECORD=--release

flat-timing-eco clock-tree-eco floorplan-targets-eco:
	$(MAKE) --no-print-directory $(@:-eco=) $(ECO_CHECK_VARS)

scan-shift-eco four-state-eco mode-switch-top-eco:
	$(MAKE) --no-print-directory $(@:-eco=) $(ECO_NETLIST_VARS)

stopped-clock-top-eco:
	$(MAKE) --no-print-directory stopped-clock-top $(ECO_NETLIST_VARS)

# Layout picture of the routed ECO top for runs/, from the ECO's DEF
.PHONY: picture-eco
picture-eco:
	klayout -zz -r flow/picture.py -rd source=$(ECO_TOP_FINAL)/6_final.def \
	  -rd lefs="$(PICTURE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PORT_VIEWS)/sqm_port.lef" \
	  -rd out=runs/sqm_top_eco_routed.png -rd width=1600
