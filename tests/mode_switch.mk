# Ten rate switches on the partition netlist, and the same bench on a broken rate mux

MODE_SWITCH_DIR = $(CURDIR)/build/modesw
MODE_SWITCH_SYNTH = $(CURDIR)/build/sqm_port/results/asap7/sqm_port/base/1_2_yosys.v
MODE_SWITCH_NETLIST ?= $(MODE_SWITCH_SYNTH)

.PHONY: mode-switch mode-switch-bad mode-switch-limit-bad mode-switch-netlist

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

# The mux output rises 0.3 ps late, so every FAST high pulse is 620.3 ps, just short of half the
# FAST period, and the bench must fail on it
MODE_SWITCH_LATE_RISE ?= 0.3

mode-switch-limit-bad: mode-switch-netlist
	bash tests/mode_switch_run.sh --late-rise $(MODE_SWITCH_LATE_RISE) $(MODE_SWITCH_NETLIST) \
	  $(MODE_SWITCH_DIR)/limit_bad
	@grep -Eq '^MODE SWITCH FAIL (high|low) pulse of 620\.[0-5][0-9]* ps .*, below 620\.600 ps' \
	  $(MODE_SWITCH_DIR)/limit_bad/run.log
	@echo "mode-switch-limit-bad: the bench failed on pulses 0.3 ps short of the limit, as it must"

# Timed rate switches: the final routed partition with its SDF at SS and at FF
# The bench runs one corner a process, both side by side. Each SDF is written in a session of its
# own, so that no delay mixes corners.
MODE_SWITCH_FINAL ?= $(CURDIR)/build/sqm_port/results/asap7/sqm_port/eco
MODE_SWITCH_TIMED_NETLIST ?= $(MODE_SWITCH_FINAL)/6_final.v
MODE_SWITCH_TIMED_ODB ?= $(MODE_SWITCH_FINAL)/6_final.odb
MODE_SWITCH_TIMED_SPEF ?= $(MODE_SWITCH_FINAL)/6_final.spef
MODE_SWITCH_CORNERS ?= SS FF
MODE_SWITCH_BAD_CORNER ?= SS

# A corner's simulation took 3 to 5 minutes on run M3's partition
MODE_SWITCH_TIMED_TIMEOUT ?= 1500
MODE_SWITCH_TIMED_DIR = $(CURDIR)/build/modesw/timed

.PHONY: mode-switch-timed mode-switch-timed-bad

# $(1) corner, $(2) run folder, $(3) --fault or nothing
define mode_switch_timed_corner
  mkdir -p $(2) && \
  SDF_ODB=$(MODE_SWITCH_TIMED_ODB) SDF_SPEF=$(MODE_SWITCH_TIMED_SPEF) SDF_LIBS="$(call asap7_libs,$(1))" \
    SDF_OUT=$(2)/sqm_port_$(1).sdf openroad -no_init -exit -threads 1 tests/mode_switch_sdf.tcl > $(2)/sdf_$(1).log 2>&1 && \
  grep -q '^SDF written' $(2)/sdf_$(1).log && \
  MODE_SWITCH_TIMEOUT=$(MODE_SWITCH_TIMED_TIMEOUT) bash tests/mode_switch_run.sh $(3) --sdf $(2)/sqm_port_$(1).sdf \
    $(MODE_SWITCH_TIMED_NETLIST) $(2)/run > $(2)/mode_switch.log 2>&1
endef

# Figures of one corner's run
MODE_SWITCH_FIGURES = grep -E '^(mode_switch_sdf: (untimed|wire|[0-9])|frames sent|fifo_wclk|rate mux output:|switch pulses:|errors other|MODE SWITCH|mode-switch:)'

mode-switch-timed:
	@for file in $(MODE_SWITCH_TIMED_NETLIST) $(MODE_SWITCH_TIMED_ODB) $(MODE_SWITCH_TIMED_SPEF); do \
	  test -f $$file || { echo "mode-switch-timed: no $$file"; exit 1; }; \
	done
	@rm -rf $(MODE_SWITCH_TIMED_DIR) && mkdir -p $(MODE_SWITCH_TIMED_DIR)
	@start=$$(date +%s); pids=""; \
	for corner in $(MODE_SWITCH_CORNERS); do \
	  ( $(call mode_switch_timed_corner,$${corner},$(MODE_SWITCH_TIMED_DIR)/$${corner},); \
	    echo $$? > $(MODE_SWITCH_TIMED_DIR)/$$corner.status ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done; \
	failed=""; \
	for corner in $(MODE_SWITCH_CORNERS); do \
	  log=$(MODE_SWITCH_TIMED_DIR)/$$corner/mode_switch.log; \
	  echo "== $$corner"; \
	  if [ -f $$log ]; then $(MODE_SWITCH_FIGURES) $$log; else tail -5 $(MODE_SWITCH_TIMED_DIR)/$$corner/sdf_$$corner.log; fi; \
	  grep -qx 0 $(MODE_SWITCH_TIMED_DIR)/$$corner.status 2>/dev/null \
	    && grep -qx 'MODE SWITCH PASS' $(MODE_SWITCH_TIMED_DIR)/$$corner/run/run.log \
	    && grep -q '^mode-switch: timing checks' $$log || failed="$$failed $$corner"; \
	done; \
	echo "mode-switch-timed: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "mode-switch-timed: FAIL at$$failed"; exit 1; fi; \
	echo "mode-switch-timed: PASS at $(MODE_SWITCH_CORNERS)"

# The broken mux with the SDF of one corner: the bench must fail on a pulse that a switch made,
# shorter than the steady clock's own
mode-switch-timed-bad:
	@rm -rf $(MODE_SWITCH_TIMED_DIR)-bad
	@$(call mode_switch_timed_corner,$(MODE_SWITCH_BAD_CORNER),$(MODE_SWITCH_TIMED_DIR)-bad,--fault) || true
	@$(MODE_SWITCH_FIGURES) $(MODE_SWITCH_TIMED_DIR)-bad/mode_switch.log
	@grep -q '^MODE SWITCH FAIL .*pulse of' $(MODE_SWITCH_TIMED_DIR)-bad/run/run.log
	@grep -q '^switch pulses: .*, shorter than the steady clock' $(MODE_SWITCH_TIMED_DIR)-bad/run/run.log
	@echo "mode-switch-timed-bad: the timed bench failed on the broken mux at $(MODE_SWITCH_BAD_CORNER), as it must"
