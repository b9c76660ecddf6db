# Release 1.1 ECO of the top, layout side: release 1.0's routed database with the netlist patch
# (flow/sqm_top_eco/patch.mk, eco-patch) placed, clocked, stitched, routed and streamed as the
# flow variant eco11

ECO11_WORK = $(CURDIR)/build/sqm_top_eco/layout
ECO11_PATCH ?= $(CURDIR)/build/sqm_top_eco/patch
ECO11_START = $(TOP_ECO)/6_final.odb
# Parasitics of release 1.0 for the nets that the ECO leaves alone: sign-off's extraction, which
# make clock-tree read for release 1.0
ECO11_RELEASE_SPEF ?= $(FINAL_TOP_PARASITICS)/SS.spef
ECO11_RESULTS = $(ECO11_WORK)/results/asap7/sqm_top/eco11
ECO11_PLACE = $(ECO11_WORK)/place
ECO11_GATE = $(ECO11_WORK)/clock_gate
ECO11_LIBERTY = $(ECO11_WORK)/liberty
ECO11_SEQ = $(foreach vt,LVT RVT,$(foreach c,SS FF,$(ECO11_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(c)_nldm_220123.lib))
eco11_libs = $(filter-out %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_RVT_$(1)_nldm_220123.lib,$(call asap7_libs,$(1))) \
  $(ECO11_LIBERTY)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib $(ECO11_LIBERTY)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
  $(RAM_LIBS) $(PORT_VIEWS)/sqm_port_$(if $(filter SS,$(1)),slow,fast).lib
# Pinned like the top's own flow, since the router's results depend on the thread count
ECO11_CORES := 12
ECO11_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/sqm_top/config.mk WORK_HOME=$(ECO11_WORK) \
  NUM_CORES=$(ECO11_CORES) "DONT_USE_CELLS=$(FLOW_DONT_USE)" FLOW_VARIANT=eco11
ECO11_OPENROAD = openroad -no_init -exit -threads $(ECO11_CORES)

.PHONY: eco-top-11 eco11-place eco11-clock-gate eco11-route eco11-final eco11-place-bad eco11-timing eco11-frozen

# The patch and its own equivalence check come first
eco-top-11: eco-patch eco11-final eco11-frozen

# The sessions read the clock gates' arcs without their condition, as the top's ECO stage does
$(ECO11_LIBERTY)/%.lib: flow/gate_arc_liberty.py
	mkdir -p $(ECO11_LIBERTY)
	python3 flow/gate_arc_liberty.py $(ASAP7_LIB)/$*.lib $@

$(ECO11_WORK)/start/release_SS.spef: $(ECO11_START)
	mkdir -p $(ECO11_WORK)/start
	cp $(ECO11_RELEASE_SPEF) $@

# Placement, new clock leaves and scan
eco11-place: $(ECO11_PLACE)/eco11_place.odb

$(ECO11_PLACE)/eco11_place.odb: $(ECO11_PATCH)/patched.odb $(ECO11_PATCH)/cells_added.txt $(ECO11_START) \
  flow/sqm_top_eco/layout_place.tcl flow/sqm_top_eco/layout_lib.tcl flow/sqm_top_eco/clock_leaves.tcl \
  flow/sqm_top_eco/scan_insert.tcl $(ECO11_SEQ)
	mkdir -p $(ECO11_PLACE)
	ECO_START=$(ECO11_START) ECO_PATCH=$(ECO11_PATCH)/patched.odb ECO_ADDED=$(ECO11_PATCH)/cells_added.txt \
	  ECO_LIBS_SS="$(call eco11_libs,SS)" ECO_SDC=constraints/sqm_top/fast.sdc ECO_OUT=$(ECO11_PLACE) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) \
	  $(ECO11_OPENROAD) flow/sqm_top_eco/layout_place.tcl > $(ECO11_PLACE)/place.log 2>&1 \
	  || { grep -E '^ECO|FLW-9|ERROR|Error' $(ECO11_PLACE)/place.log; exit 1; }
	grep -E '^ECO|FLW-9(0[08]|1[12]|2[6-9]|3[45])' $(ECO11_PLACE)/place.log

# Parasitics of the placed ECO, then the project's clock check on them as the gate before routing
# (mode fast at SS and FF; slow has the same core_clk tree), with the new flops' own insertion
ECO11_CLOCK_MODES ?= fast
eco11-clock-gate: $(ECO11_GATE)/clock_gate.ok

$(ECO11_GATE)/parasitics/SS.spef: $(ECO11_PLACE)/eco11_place.odb $(ECO11_WORK)/start/release_SS.spef \
  flow/sqm_top_eco/layout_parasitics.py
	mkdir -p $(ECO11_GATE)/parasitics
	python3 flow/sqm_top_eco/layout_parasitics.py $(ECO11_WORK)/start/release_SS.spef \
	  $(ECO11_PLACE)/eco11_place_estimate.spef $(ECO11_PLACE)/nets_dirty.txt $@.part
	mv $@.part $@
	ln -sf SS.spef $(ECO11_GATE)/parasitics/FF.spef

# The two corners of the check and the new flops' report run side by side, one sta session each.
$(ECO11_GATE)/clock_gate.ok: $(ECO11_GATE)/parasitics/SS.spef flow/sqm_top_eco/clock_new_flops.tcl
	rm -f $@
	@pids=""; for corner in SS FF; do \
	  $(MAKE) --no-print-directory clock-tree FINAL_TOP_NETLIST=$(ECO11_PLACE)/eco11_place.v \
	    FINAL_TOP_PARASITICS=$(ECO11_GATE)/parasitics CHECK_WORK=$(ECO11_GATE)/check \
	    CHECK_MODES="$(ECO11_CLOCK_MODES)" CHECK_CORNERS=$$corner > $(ECO11_GATE)/clock_tree_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	  CHECK_MODE=fast CHECK_CORNER=$$corner CHECK_WORK=$(ECO11_GATE)/check/new_flops \
	    TOP_NETLIST=$(ECO11_PLACE)/eco11_place.v PORT_NETLIST=$(FINAL_PORT_NETLIST) \
	    TOP_SPEF=$(ECO11_GATE)/parasitics/$$corner.spef PORT_SPEF=$(FINAL_PORT_PARASITICS)/$$corner.spef \
	    NEW_FLOPS=$(ECO11_PLACE)/new_flops.txt \
	    $(STA) flow/sqm_top_eco/clock_new_flops.tcl > $(ECO11_GATE)/new_flops_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS FF; do \
	  grep -E -A3 '^clock sqm_top .* core_clk ' $(ECO11_GATE)/clock_tree_$$corner.log; \
	  grep -E '^(FAIL|CANNOT|CLOCK TREE FAIL|clock-tree)' $(ECO11_GATE)/clock_tree_$$corner.log; \
	  grep -E '^(new flops|FAIL|CANNOT|NEW)' $(ECO11_GATE)/new_flops_$$corner.log; \
	done; \
	exit $$status
	touch $@

# Hold lists of the placed ECO, one session a mode and corner, then the routing session. The
# routing session runs again, three times at most, when detailed routing stops on pins without
# an access point (FLW-0946).
ECO11_HOLD_TARGET ?= 5
ECO11_HOLD_LISTS = shift:SS shift:FF fast:SS fast:FF
ECO11_ROUTE = $(ECO11_WORK)/route
ECO11_LIST_OPENROAD = openroad -no_init -exit -threads 2
ECO11_LIBS_BY_CORNER = ECO11_LIBS_SS="$(call eco11_libs,SS)" ECO11_LIBS_FF="$(call eco11_libs,FF)"

eco11-route: $(ECO11_RESULTS)/6_final.odb

$(ECO11_RESULTS)/6_final.odb: $(ECO11_GATE)/clock_gate.ok flow/sqm_top_eco/route_eco.tcl flow/sqm_top/eco_hold_list.tcl
	mkdir -p $(ECO11_ROUTE) $(ECO11_RESULTS)
	@pids=""; for list in $(ECO11_HOLD_LISTS); do \
	  mode=$${list%:*}; corner=$${list#*:}; \
	  ECO_ODB=$(ECO11_PLACE)/eco11_place.odb ECO_SPEF=$(ECO11_GATE)/parasitics/SS.spef \
	  ECO_SDC=constraints/sqm_top/$$mode.sdc ECO_MODE=$$mode \
	  ECO_CORNER=$$corner ECO_TARGET=$(ECO11_HOLD_TARGET) ECO_LIST=$(ECO11_ROUTE)/hold_$${mode}_$$corner.txt \
	  PROJECT_ROOT=$(CURDIR) $(ECO11_LIBS_BY_CORNER) \
	  sh -c 'ECO_LIBS="$$ECO11_LIBS_'$$corner'" $(ECO11_LIST_OPENROAD) flow/sqm_top/eco_hold_list.tcl' \
	  > $(ECO11_ROUTE)/hold_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for list in $(ECO11_HOLD_LISTS); do \
	  log=$(ECO11_ROUTE)/hold_$${list%:*}_$${list#*:}.log; \
	  grep -E '^ECO hold [a-z]+ [A-Z]+: [0-9]' $$log || { tail -20 $$log; status=1; }; \
	done; exit $$status
	rm -f $(ECO11_ROUTE)/route_access_pins.txt
	@for session in 1 2 3; do \
	  if ECO_START=$(ECO11_START) ECO_ODB=$(ECO11_PLACE)/eco11_place.odb ECO_SPEF=$(ECO11_GATE)/parasitics/SS.spef \
	    ECO_SDC=constraints/sqm_top/fast.sdc ECO_LIBS_SS="$(call eco11_libs,SS)" ECO_LIBS_FF="$(call eco11_libs,FF)" \
	    ECO_HOLD_LIST="$(foreach l,$(ECO11_HOLD_LISTS),$(ECO11_ROUTE)/hold_$(subst :,_,$(l)).txt)" \
	    ECO_HOLD_TARGET=$(ECO11_HOLD_TARGET) ECO_OUT=$(ECO11_ROUTE) ECO_RESULTS=$(ECO11_RESULTS) \
	    ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    DONT_USE_CELLS="$(FLOW_DONT_USE)" PROJECT_ROOT=$(CURDIR) \
	    $(ECO11_OPENROAD) flow/sqm_top_eco/route_eco.tcl > $(ECO11_ROUTE)/route.log 2>&1; then break; fi; \
	  cp $(ECO11_ROUTE)/route.log $(ECO11_ROUTE)/route_session$$session.log; \
	  if [ $$session -lt 3 ] && grep -q 'FLW-0946' $(ECO11_ROUTE)/route.log; then continue; fi; \
	  grep -E '^ECO|FLW-09[45]|ERROR' $(ECO11_ROUTE)/route.log; exit 1; \
	done
	grep -E '^ECO|FLW-0940' $(ECO11_ROUTE)/route.log
	cp $(TOP_ECO)/6_final.sdc $(ECO11_RESULTS)/6_final.sdc

# GDS of the variant eco11, streamed by the flow from the ECO's DEF
eco11-final: $(ECO11_RESULTS)/6_final.gds

$(ECO11_RESULTS)/6_final.gds: $(ECO11_RESULTS)/6_final.odb
	mkdir -p $(ECO11_WORK)/logs/asap7/sqm_top/eco11 $(ECO11_WORK)/reports/asap7/sqm_top/eco11
	$(ECO11_ORFS) do-gds

# The placement stage on a patch with one of release 1.0's flops moved must stop on it
ECO11_BAD = $(ECO11_WORK)/bad_place
eco11-place-bad: $(ECO11_PATCH)/patched.odb $(ECO11_SEQ)
	mkdir -p $(ECO11_BAD)
	BAD_SOURCE=$(ECO11_PATCH)/patched.odb BAD_ODB=$(ECO11_BAD)/patched.odb \
	  openroad -no_init -exit flow/sqm_top_eco/layout_bad_patch.tcl > $(ECO11_BAD)/bad_patch.log 2>&1
	grep '^BAD moved' $(ECO11_BAD)/bad_patch.log
	! ECO_START=$(ECO11_START) ECO_PATCH=$(ECO11_BAD)/patched.odb ECO_ADDED=$(ECO11_PATCH)/cells_added.txt \
	  ECO_LIBS_SS="$(call eco11_libs,SS)" ECO_SDC=constraints/sqm_top/fast.sdc ECO_OUT=$(ECO11_BAD) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) \
	  $(ECO11_OPENROAD) flow/sqm_top_eco/layout_place.tcl > $(ECO11_BAD)/place.log 2>&1
	grep -E 'ECO place:|FLW-0913' $(ECO11_BAD)/place.log
	@grep -q 'FLW-0913.*1 cells of release 1.0 moved, first u_tas' $(ECO11_BAD)/place.log
	@echo "eco11-place-bad: the moved flop stopped the placement stage, as it must"

# Setup and hold of the routed ECO in every mode at SS and FF, flat with the partitions, on the
# flow's own extraction (sign-off extracts again); one sta session a mode, side by side
ECO11_TIMING = $(ECO11_WORK)/timing
eco11-timing: $(ECO11_RESULTS)/6_final.odb
	mkdir -p $(ECO11_TIMING)/parasitics
	ln -sf $(ECO11_RESULTS)/6_final.spef $(ECO11_TIMING)/parasitics/SS.spef
	ln -sf $(ECO11_RESULTS)/6_final.spef $(ECO11_TIMING)/parasitics/FF.spef
	@pids=""; for mode in $(CHECK_MODES); do \
	  $(MAKE) --no-print-directory flat-timing FINAL_TOP_NETLIST=$(ECO11_RESULTS)/6_final.v \
	    FINAL_TOP_PARASITICS=$(ECO11_TIMING)/parasitics CHECK_WORK=$(ECO11_TIMING)/check CHECK_MODES=$$mode \
	    > $(ECO11_TIMING)/flat_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(CHECK_MODES); do grep -E '^(flat|FAIL|CANNOT|FLAT|  worst)' $(ECO11_TIMING)/flat_$$mode.log; done; \
	exit $$status

# The [frozen] table's exceptions from the routed ECO's lists
eco11-frozen: $(ECO11_RESULTS)/6_final.odb flow/sqm_top_eco/layout_frozen.py
	python3 flow/sqm_top_eco/layout_frozen.py $(ECO11_ROUTE) signoff/sqm_top_eco.frozen.toml
