# Scan shift through every chain of the final netlists, and the same run with a clock gate
# whose test enable is cut

SCAN_SHIFT_DIR = $(CURDIR)/build/dft/scan_shift
SCAN_SHIFT_PORT_NETLIST ?= $(CURDIR)/build/sqm_port/results/asap7/sqm_port/eco/6_final.v
SCAN_SHIFT_TOP_NETLIST ?= $(CURDIR)/build/sqm_top/results/asap7/sqm_top/eco/6_final.v

.PHONY: scan-shift scan-shift-bad

scan-shift:
	bash tests/scan_shift_run.sh $(SCAN_SHIFT_DIR)/good $(SCAN_SHIFT_PORT_NETLIST) $(SCAN_SHIFT_TOP_NETLIST)

# The partition's rx chain must fail once the gate of its first descriptor entry loses scan_en
scan-shift-bad:
	rm -rf $(SCAN_SHIFT_DIR)/bad
	mkdir -p $(SCAN_SHIFT_DIR)/bad
	python3 tests/scan_shift_fault.py $(SCAN_SHIFT_PORT_NETLIST) $(SCAN_SHIFT_DIR)/bad/sqm_port.v
	! bash tests/scan_shift_run.sh $(SCAN_SHIFT_DIR)/bad $(SCAN_SHIFT_DIR)/bad/sqm_port.v \
	  > $(SCAN_SHIFT_DIR)/bad/check.log 2>&1 || { cat $(SCAN_SHIFT_DIR)/bad/check.log; exit 1; }
	@cat $(SCAN_SHIFT_DIR)/bad/check.log
	@grep -q '^scan_in\[0\] -> scan_out\[0\]: .*FAIL, the pattern never came out' $(SCAN_SHIFT_DIR)/bad/check.log
	@grep -q '^SCAN SHIFT FAIL: 1/2 chains passed' $(SCAN_SHIFT_DIR)/bad/check.log
	@echo "scan-shift-bad: the shift failed on the cut clock gate, as it must"
