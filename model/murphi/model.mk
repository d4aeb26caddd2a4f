MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_DEADLOCK ?= stuck

# runs that must pass
MODEL_RUNS := hn_messages hn_messages_writes hn_slice_pipeline

# each proposed rule switched off, then a broken copy for each remaining check, and the error each must report
MODEL_FAILS := \
	hn_messages_stale_fill \
	hn_messages_second_miss \
	hn_messages_snoop_merge \
	hn_messages_response_wait \
	hn_messages_reserve_at_fetch \
	hn_slice_pipeline_no_bypass \
	hn_slice_pipeline_no_spacing \
	hn_slice_pipeline_queue_age \
	hn_messages_early_release \
	hn_messages_duplicate_fill \
	hn_messages_lost_credit \
	hn_slice_pipeline_no_drain \
	hn_slice_pipeline_no_priority

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAILS:%=$(MODEL_BUILD)/%.fail)

$(MODEL_BUILD)/hn_messages.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/hn_slice_pipeline.m: $(MODEL_SOURCE)/hn_slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/hn_messages_writes.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  WRITES: .*/  WRITES: 2;/' -e 's/^  FLUSHES: .*/  FLUSHES: 0;/' $< > $@

$(MODEL_BUILD)/hn_messages_stale_fill.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  REFUSE_STALE_FILL: .*/  REFUSE_STALE_FILL: false;/' $< > $@

$(MODEL_BUILD)/hn_messages_second_miss.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  OWN_FETCH: .*/  OWN_FETCH: false;/' $< > $@

$(MODEL_BUILD)/hn_messages_snoop_merge.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  MERGE_BEFORE_LINE: .*/  MERGE_BEFORE_LINE: false;/' $< > $@

$(MODEL_BUILD)/hn_messages_response_wait.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  RESPONSE_INTO_ENTRY: .*/  RESPONSE_INTO_ENTRY: false;/' $< > $@

$(MODEL_BUILD)/hn_messages_reserve_at_fetch.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  RESERVE_AT_FILL: .*/  RESERVE_AT_FILL: false;/' $< > $@

$(MODEL_BUILD)/hn_slice_pipeline_no_bypass.m: $(MODEL_SOURCE)/hn_slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  SET_BYPASS: .*/  SET_BYPASS: false;/' $< > $@

$(MODEL_BUILD)/hn_slice_pipeline_no_spacing.m: $(MODEL_SOURCE)/hn_slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  WRITE_SPACING: .*/  WRITE_SPACING: false;/' $< > $@

$(MODEL_BUILD)/hn_slice_pipeline_queue_age.m: $(MODEL_SOURCE)/hn_slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  OLDER_IN_ALL_QUEUES: .*/  OLDER_IN_ALL_QUEUES: false;/' $< > $@

# an entry freed before its FILL_DONE
$(MODEL_BUILD)/hn_messages_early_release.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/entries\[e\]\.done & entries\[e\]\.fetch = NO_FETCH/entries[e].done/' $< > $@

# a second miss that fills as well
$(MODEL_BUILD)/hn_messages_duplicate_fill.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/x\.fill_owner := first;/x.fill_owner := true;/' $< > $@

# a memory that keeps its credits
$(MODEL_BUILD)/hn_messages_lost_credit.m: $(MODEL_SOURCE)/hn_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  credits := credits + 1;/  credits := credits + 0;/' $< > $@

# a write buffer that is never written
$(MODEL_BUILD)/hn_slice_pipeline_no_drain.m: $(MODEL_SOURCE)/hn_slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  drain := chosen = .*/  drain := false;/' $< > $@

# an arbiter that never serves the lookup queue first
$(MODEL_BUILD)/hn_slice_pipeline_no_priority.m: $(MODEL_SOURCE)/hn_slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^    if eligible(lookup) then/    if false then/' $< > $@

# a data error must not be hidden behind a deadlock found first
MODEL_DATA_FAILS := hn_messages_stale_fill hn_messages_second_miss hn_messages_snoop_merge
$(MODEL_DATA_FAILS:%=$(MODEL_BUILD)/%.c): MODEL_DEADLOCK := off

# one thread searches breadth first, so each of these prints its shortest trace and always the same one
$(MODEL_FAILS:%=$(MODEL_BUILD)/%.c): MODEL_THREADS := 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	/usr/bin/time -f '%e s elapsed' -o $(MODEL_BUILD)/$*.time $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -E 'states, |cover|No error found' $(MODEL_BUILD)/$*.log
	cat $(MODEL_BUILD)/$*.time
	touch $@

MODEL_EXPECT_hn_messages_stale_fill := data: tags differ|order: home tags
MODEL_EXPECT_hn_messages_second_miss := data: tags differ
MODEL_EXPECT_hn_messages_snoop_merge := data: tags differ|order: home tags
MODEL_EXPECT_hn_messages_response_wait := deadlock
MODEL_EXPECT_hn_messages_reserve_at_fetch := deadlock
MODEL_EXPECT_hn_slice_pipeline_no_bypass := order: (write|lookup) misses
MODEL_EXPECT_hn_slice_pipeline_no_spacing := order: (write|lookup) misses
MODEL_EXPECT_hn_slice_pipeline_queue_age := order: an operation passes
MODEL_EXPECT_hn_messages_early_release := unexpected
MODEL_EXPECT_hn_messages_duplicate_fill := ownership
MODEL_EXPECT_hn_messages_lost_credit := credits: every memory slot
MODEL_EXPECT_hn_slice_pipeline_no_drain := deadlock: work waits
MODEL_EXPECT_hn_slice_pipeline_no_priority := timing: a lookup without conflict

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	! $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -E '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/$*.log
	touch $@
