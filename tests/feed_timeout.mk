# Release 1.1's feed-order timeout cases on release 1.0's RTL, where a stopped PCS clock holds the
# feed's other port until software acts. Each case in FEED_TIMEOUT_FAILING must fail there for what
# the design does, not only for the registers that release 1.0 lacks, and every other case must
# show no such failure. Release 1.1 runs the same cases through signoff/sqm_top_eco.toml.

FEED_TIMEOUT_DIR = $(CURDIR)/build/sqm_top_eco/bench/on_release_1_0
FEED_TIMEOUT_FAILING = between between_reset mid_frame mid_frame_reset rate_switch inside_after inside_merge \
  window_top window_above core_reset
FEED_TIMEOUT_HOLDING = registers both_stop disabled hold_off egress_stall wrap inside_before window_bottom

.PHONY: feed-timeout-on-1-0

feed-timeout-on-1-0:
	bash tests/feed_timeout_run.sh $(FEED_TIMEOUT_DIR) "$(FEED_TIMEOUT_FAILING)" "$(FEED_TIMEOUT_HOLDING)"
	@echo "feed-timeout-on-1-0: release 1.0 fails every stopped-clock case that release 1.1 fixes"
