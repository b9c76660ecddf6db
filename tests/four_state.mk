# Four-state run of the final top netlist after reset, and the same run with one output flop
# that has lost its reset

FOUR_STATE_DIR = $(CURDIR)/build/dft/four_state
FOUR_STATE_PORT_NETLIST ?= $(CURDIR)/build/sqm_port/results/asap7/sqm_port/eco/6_final.v
FOUR_STATE_TOP_NETLIST ?= $(CURDIR)/build/sqm_top/results/asap7/sqm_top/eco/6_final.v

.PHONY: four-state four-state-bad

four-state:
	bash tests/four_state_run.sh $(FOUR_STATE_DIR)/good $(FOUR_STATE_PORT_NETLIST) $(FOUR_STATE_TOP_NETLIST)

# apb_pready must be reported unknown when its flop keeps its power-up value
four-state-bad:
	rm -rf $(FOUR_STATE_DIR)/bad
	mkdir -p $(FOUR_STATE_DIR)/bad
	python3 tests/four_state_fault.py $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_DIR)/bad/sqm_top.v apb_pready
	! bash tests/four_state_run.sh $(FOUR_STATE_DIR)/bad/run $(FOUR_STATE_PORT_NETLIST) \
	  $(FOUR_STATE_DIR)/bad/sqm_top.v > $(FOUR_STATE_DIR)/bad/check.log 2>&1 \
	  || { cat $(FOUR_STATE_DIR)/bad/check.log; exit 1; }
	@cat $(FOUR_STATE_DIR)/bad/check.log
	@grep -q '^apb_pready unknown' $(FOUR_STATE_DIR)/bad/check.log
	@grep -Eq '^FOUR STATE FAIL: [0-9]+ control outputs' $(FOUR_STATE_DIR)/bad/check.log
	@echo "four-state-bad: the run found the flop without reset, as it must"
