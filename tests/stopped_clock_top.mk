# Port 0's PCS clock stopped under line-rate traffic on port 4, whole top with its partitions

STOPPED_CLOCK_TOP_DIR = $(CURDIR)/build/stopped_clock
STOPPED_CLOCK_TOP_PORT_NETLIST ?= $(CURDIR)/build/sqm_port/results/asap7/sqm_port/eco/6_final.v
STOPPED_CLOCK_TOP_NETLIST ?= $(CURDIR)/build/sqm_top/results/asap7/sqm_top/eco/6_final.v
STOPPED_CLOCK_TOP_COUNTS = '^numbers sent [0-9]+, emitted [0-9]+, lost [0-9]+, duplicated [0-9]+, unknown [0-9]+$$'

.PHONY: stopped-clock-top stopped-clock-top-rtl

stopped-clock-top:
	bash tests/stopped_clock_top_run.sh $(STOPPED_CLOCK_TOP_PORT_NETLIST) $(STOPPED_CLOCK_TOP_NETLIST) \
	  $(STOPPED_CLOCK_TOP_DIR)/netlist
	@grep -qx 'STOPPED CLOCK TOP PASS' $(STOPPED_CLOCK_TOP_DIR)/netlist/run.log
	@grep -Eq $(STOPPED_CLOCK_TOP_COUNTS) $(STOPPED_CLOCK_TOP_DIR)/netlist/run.log

# The same bench on the RTL, in Verilator
stopped-clock-top-rtl:
	bash tests/stopped_clock_top_run.sh --rtl rtl $(STOPPED_CLOCK_TOP_DIR)/rtl
	@grep -qx 'STOPPED CLOCK TOP PASS' $(STOPPED_CLOCK_TOP_DIR)/rtl/run.log
	@grep -Eq $(STOPPED_CLOCK_TOP_COUNTS) $(STOPPED_CLOCK_TOP_DIR)/rtl/run.log
