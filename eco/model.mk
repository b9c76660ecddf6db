# Murphi model of the feed-order timeout and the late test (release 1.1), run outside CI
MODEL_ECO_BUILD := build/model_eco
MODEL_ECO_SOURCE := eco/model/feed_timeout.m
MODEL_ECO_TIME_LIMIT := 300

# Configurations that must pass
MODEL_ECO_PASS := feed_timeout clock_never_returns
clock_never_returns_EDIT := -e 's/^  RESTART: 1;/  RESTART: 0;/'

# Planted faults, each with the error that it must give
MODEL_ECO_FAULTS := late_cleared_at_return late_against_last_test no_feed_timeout limit_below_window
late_cleared_at_return_EDIT := -e 's/^  FAULT: 0;/  FAULT: 1;/'
late_cleared_at_return_ERROR := output out of timestamp order
late_against_last_test_EDIT := -e 's/^  FAULT: 0;/  FAULT: 2;/'
late_against_last_test_ERROR := late drop of a frame that nothing younger has overtaken
no_feed_timeout_EDIT := -e 's/^  RESTART: 1;/  RESTART: 0;/' -e 's/^  FEED_HOLD_ON: 1;/  FEED_HOLD_ON: 0;/' \
  -e 's/^  OTHER_FEED: 1;/  OTHER_FEED: 0;/'
no_feed_timeout_ERROR := deadlock
limit_below_window_EDIT := -e 's/^  BELOW_WINDOW: 0;/  BELOW_WINDOW: 1;/'
limit_below_window_ERROR := late drop on a path whose clock kept running

.PHONY: model-feed-timeout model-feed-timeout-bad

model-feed-timeout: $(addprefix feed-timeout-pass-,$(MODEL_ECO_PASS))

model-feed-timeout-bad: $(addprefix feed-timeout-fault-,$(MODEL_ECO_FAULTS))

# Each run translates a copy of the model with its constants edited. An edit that matches
# nothing would run the unchanged model, so the copy must differ from it.
feed-timeout-pass-%:
	mkdir -p $(MODEL_ECO_BUILD)
	$(if $($*_EDIT),sed $($*_EDIT) $(MODEL_ECO_SOURCE) > $(MODEL_ECO_BUILD)/$*.m && \
	  ! cmp -s $(MODEL_ECO_SOURCE) $(MODEL_ECO_BUILD)/$*.m,cp $(MODEL_ECO_SOURCE) $(MODEL_ECO_BUILD)/$*.m)
	rumur --threads 2 --pack-state off --output $(MODEL_ECO_BUILD)/$*.c $(MODEL_ECO_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_ECO_BUILD)/$* $(MODEL_ECO_BUILD)/$*.c -lpthread
	set -o pipefail; timeout $(MODEL_ECO_TIME_LIMIT) $(MODEL_ECO_BUILD)/$* 2>&1 | tee $(MODEL_ECO_BUILD)/$*.log | tail -n 3
	grep -q "No error found" $(MODEL_ECO_BUILD)/$*.log

# A fault passes only when the verifier stops on its own error. A timeout gives 124 and a
# run without error gives 0, so both fail here. Faults run on one thread, so that the search
# order and the first error found are the same in every run.
feed-timeout-fault-%:
	mkdir -p $(MODEL_ECO_BUILD)
	sed $($*_EDIT) $(MODEL_ECO_SOURCE) > $(MODEL_ECO_BUILD)/$*.m
	! cmp -s $(MODEL_ECO_SOURCE) $(MODEL_ECO_BUILD)/$*.m
	rumur --threads 1 --pack-state off --output $(MODEL_ECO_BUILD)/$*.c $(MODEL_ECO_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_ECO_BUILD)/$* $(MODEL_ECO_BUILD)/$*.c -lpthread
	status=0; timeout $(MODEL_ECO_TIME_LIMIT) $(MODEL_ECO_BUILD)/$* > $(MODEL_ECO_BUILD)/$*.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	! grep -q "No error found" $(MODEL_ECO_BUILD)/$*.log
	grep -A 2 "error trace for the error" $(MODEL_ECO_BUILD)/$*.log | tail -n 1
	grep -A 2 "error trace for the error" $(MODEL_ECO_BUILD)/$*.log | grep -qF "$($*_ERROR)"
