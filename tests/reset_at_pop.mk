# An rx reset seen in the cycle of a pop (+test=reset_at_pop) on the RTL, and the same test on the
# RTL before the descriptor head bounded an inactive port, which must fail

RESET_AT_POP_DIR = $(CURDIR)/build/reset_at_pop
RESET_AT_POP_BEFORE = 55d5f28

.PHONY: reset-at-pop reset-at-pop-before

reset-at-pop:
	bash tests/rtl_bench_run.sh rtl $(RESET_AT_POP_DIR)/rtl reset_at_pop
	@grep -qx 'BENCH PASS' $(RESET_AT_POP_DIR)/rtl/run.log

# In the RTL of commit 55d5f28 the port has no bound in the cycle of that pop, so the merge grants
# port 7's younger frame ahead of port 2's head
reset-at-pop-before:
	rm -rf $(RESET_AT_POP_DIR)/before_rtl && mkdir -p $(RESET_AT_POP_DIR)/before_rtl
	git archive $(RESET_AT_POP_BEFORE) rtl | tar -x -C $(RESET_AT_POP_DIR)/before_rtl
	! bash tests/rtl_bench_run.sh $(RESET_AT_POP_DIR)/before_rtl/rtl $(RESET_AT_POP_DIR)/before reset_at_pop
	@grep -q '^BENCH FAIL' $(RESET_AT_POP_DIR)/before/run.log
	@grep -q 'ERROR reset_at_pop: order: port 2 ts .* left after port 7 ts' $(RESET_AT_POP_DIR)/before/run.log
	@echo "reset-at-pop-before: the test failed on the RTL before the mend, as it must"
