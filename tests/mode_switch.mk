# Ten rate switches on the partition netlist, and the same bench on a broken rate mux

MODE_SWITCH_DIR = $(CURDIR)/build/modesw
MODE_SWITCH_SYNTH = $(CURDIR)/build/sqm_port/results/asap7/sqm_port/base/1_2_yosys.v
MODE_SWITCH_NETLIST ?= $(MODE_SWITCH_SYNTH)

.PHONY: mode-switch mode-switch-bad mode-switch-netlist

# The synthesized netlist is built through the flow when it is missing. Any other netlist must
# already exist.
mode-switch-netlist:
	@if [ ! -f $(MODE_SWITCH_NETLIST) ] && [ "$(MODE_SWITCH_NETLIST)" = "$(MODE_SWITCH_SYNTH)" ]; then \
	  $(MAKE) --no-print-directory synth-port; \
	fi
	@test -f $(MODE_SWITCH_NETLIST) || { echo "mode-switch: no netlist at $(MODE_SWITCH_NETLIST)"; exit 1; }

mode-switch: mode-switch-netlist
	bash tests/mode_switch_run.sh $(MODE_SWITCH_NETLIST) $(MODE_SWITCH_DIR)/good
	@grep -qx 'MODE SWITCH PASS' $(MODE_SWITCH_DIR)/good/run.log

# The bench must fail on short pulses when the mux enables skip their handshake
mode-switch-bad: mode-switch-netlist
	bash tests/mode_switch_run.sh --fault $(MODE_SWITCH_NETLIST) $(MODE_SWITCH_DIR)/bad
	@grep -q '^MODE SWITCH FAIL .*pulse of' $(MODE_SWITCH_DIR)/bad/run.log
	@echo "mode-switch-bad: the bench failed on the broken mux, as it must"
