# Reset-tree skew inside the frame writer on the RTL, and the same run on the RTL before the
# registered reset copy, which must fail

RESET_SKEW_DIR = $(CURDIR)/build/reset_skew
RESET_SKEW_BEFORE = afd3eab

.PHONY: reset-skew reset-skew-before

reset-skew:
	bash tests/reset_skew_run.sh rtl $(RESET_SKEW_DIR)/rtl
	@grep -qx 'BENCH PASS' $(RESET_SKEW_DIR)/rtl/run.log
	@grep -q 'rx_reset_split: reset skew of [0-9]* ps inside the frame writer' $(RESET_SKEW_DIR)/rtl/run.log \
	  || { echo "reset-skew: the skew was never applied"; exit 1; }

# The RTL of commit afd3eab takes the reset's asynchronous assertion in every flop, so the skew
# splits the writer's clear and a committed frame leaves with wrong bytes
reset-skew-before:
	rm -rf $(RESET_SKEW_DIR)/before_rtl && mkdir -p $(RESET_SKEW_DIR)/before_rtl
	git archive $(RESET_SKEW_BEFORE) rtl | tar -x -C $(RESET_SKEW_DIR)/before_rtl
	! bash tests/reset_skew_run.sh $(RESET_SKEW_DIR)/before_rtl/rtl $(RESET_SKEW_DIR)/before
	@grep -q '^BENCH FAIL' $(RESET_SKEW_DIR)/before/run.log
	@grep -q 'reset skew: .* cleared fifo_waddr one rx edge before' $(RESET_SKEW_DIR)/before/run.log
	@grep -q 'ERROR rx_reset_split: frame .* byte .* is .*, expected' $(RESET_SKEW_DIR)/before/run.log
	@echo "reset-skew-before: the run failed on the RTL before the registered reset copy, as it must"
