# Port 0's PCS clock stopped under line-rate traffic on port 4, whole top with its partitions

STOPPED_CLOCK_TOP_DIR = $(CURDIR)/build/sqm_top_eco/stopped_clock
STOPPED_CLOCK_TOP_PORT_NETLIST ?= $(CURDIR)/build/sqm_port/results/asap7/sqm_port/eco/6_final.v
STOPPED_CLOCK_TOP_NETLIST ?= $(CURDIR)/build/sqm_top_eco/layout/results/asap7/sqm_top/eco11/6_final.v
STOPPED_CLOCK_TOP_1_0_NETLIST ?= $(CURDIR)/build/sqm_top/results/asap7/sqm_top/eco/6_final.v
STOPPED_CLOCK_TOP_COUNTS = '^numbers sent [0-9]+, emitted [0-9]+, lost [0-9]+, duplicated [0-9]+, unknown [0-9]+$$'

.PHONY: stopped-clock-top stopped-clock-top-1-0 stopped-clock-top-rtl

stopped-clock-top:
	bash eco/tests/stopped_clock_top_run.sh $(STOPPED_CLOCK_TOP_PORT_NETLIST) $(STOPPED_CLOCK_TOP_NETLIST) \
	  $(STOPPED_CLOCK_TOP_DIR)/eco
	@grep -qx 'STOPPED CLOCK TOP PASS' $(STOPPED_CLOCK_TOP_DIR)/eco/run.log
	@grep -Eq $(STOPPED_CLOCK_TOP_COUNTS) $(STOPPED_CLOCK_TOP_DIR)/eco/run.log

# Release 1.0 holds port 4 until software acts, so its descriptors fill and the numbers that it
# receives during the stop never leave. The target passes only on that failure, with none of the
# numbers before the stop lost.
stopped-clock-top-1-0:
	bash eco/tests/stopped_clock_top_run.sh $(STOPPED_CLOCK_TOP_PORT_NETLIST) $(STOPPED_CLOCK_TOP_1_0_NETLIST) \
	  $(STOPPED_CLOCK_TOP_DIR)/release_1_0
	@grep -q '^STOPPED CLOCK TOP FAIL' $(STOPPED_CLOCK_TOP_DIR)/release_1_0/run.log
	@grep -Eq $(STOPPED_CLOCK_TOP_COUNTS) $(STOPPED_CLOCK_TOP_DIR)/release_1_0/run.log
	@grep -Eq '^feed 0 numbers lost by their start on port 4: before the stop 0, during the stop [1-9][0-9]*,' \
	  $(STOPPED_CLOCK_TOP_DIR)/release_1_0/run.log
	@echo "stopped-clock-top-1-0: release 1.0 lost the numbers of the stop, as it must"

# The same bench on release 1.1's RTL, in Verilator
stopped-clock-top-rtl: eco-source
	bash eco/tests/stopped_clock_top_run.sh --rtl $(ECO_SOURCE)/rtl $(STOPPED_CLOCK_TOP_DIR)/rtl
	@grep -qx 'STOPPED CLOCK TOP PASS' $(STOPPED_CLOCK_TOP_DIR)/rtl/run.log
	@grep -Eq $(STOPPED_CLOCK_TOP_COUNTS) $(STOPPED_CLOCK_TOP_DIR)/rtl/run.log
