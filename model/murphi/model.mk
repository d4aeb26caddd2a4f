MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_DEADLOCK ?= stuck

# runs that must pass
MODEL_RUNS := hn_messages hn_messages_writes hn_messages_four hn_slice_pipeline hn_slice_pipeline_sets

# each earlier or missing rule switched in, then a broken copy for each remaining check, and the error each must report
MODEL_FAILS := \
	hn_messages_stale_fill \
	hn_messages_replay \
	hn_messages_snoop_merge \
	hn_messages_response_wait \
	hn_messages_reserve_at_fetch \
	hn_messages_write_not_held \
	hn_messages_listed_merge \
	hn_messages_kept_merge \
	hn_messages_fill_behind_hold \
	hn_slice_pipeline_no_bypass \
	hn_slice_pipeline_no_spacing \
	hn_slice_pipeline_queue_age \
	hn_slice_pipeline_lookup_spacing \
	hn_slice_pipeline_table_room \
	hn_slice_pipeline_fill_behind_hold \
	hn_messages_early_release \
	hn_messages_duplicate_fill \
	hn_messages_lost_credit \
	hn_slice_pipeline_no_drain \
	hn_slice_pipeline_no_priority

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAILS:%=$(MODEL_BUILD)/%.fail)

# sizes of the runs
MODEL_BASE_hn_messages :=
MODEL_BASE_hn_messages_writes := -e 's/^  BLOCKS: .*/  BLOCKS: 3;/' -e 's/^  WRITES: .*/  WRITES: 2;/'
MODEL_BASE_hn_messages_four := -e 's/^  REQUESTS: .*/  REQUESTS: 4;/' -e 's/^  FLUSHES: .*/  FLUSHES: 0;/' \
	-e 's/^  PRESENT_AT_START: .*/  PRESENT_AT_START: true;/'
MODEL_BASE_hn_messages_snoops := $(MODEL_BASE_hn_messages_four) -e 's/^  WRITES: .*/  WRITES: 0;/'
MODEL_BASE_hn_messages_deadlock := -e 's/^  BLOCKS: .*/  BLOCKS: 3;/' -e 's/^  FLUSHES: .*/  FLUSHES: 0;/'
MODEL_BASE_hn_slice_pipeline :=
MODEL_BASE_hn_slice_pipeline_sets := -e 's/^  SETS: .*/  SETS: 2;/' -e 's/^  OPERATIONS: .*/  OPERATIONS: 3;/'

# rules switched
MODEL_EDIT_hn_messages_stale_fill := -e 's/^  SHARE_FETCH: .*/  SHARE_FETCH: false;/' \
	-e 's/^  HOLD_WRITE_MERGE: .*/  HOLD_WRITE_MERGE: false;/' \
	-e 's/^  RACE_REFETCH: .*/  RACE_REFETCH: true;/'
MODEL_EDIT_hn_messages_replay := -e 's/^  SHARE_FETCH: .*/  SHARE_FETCH: false;/'
MODEL_EDIT_hn_messages_snoop_merge := -e 's/^  MERGE_BEFORE_LINE: .*/  MERGE_BEFORE_LINE: false;/'
MODEL_EDIT_hn_messages_response_wait := $(MODEL_BASE_hn_messages_deadlock) \
	-e 's/^  RESPONSE_INTO_ENTRY: .*/  RESPONSE_INTO_ENTRY: false;/' -e 's/^  SLOT_RULE: .*/  SLOT_RULE: CREDIT_AT_FILL;/'
MODEL_EDIT_hn_messages_reserve_at_fetch := $(MODEL_BASE_hn_messages_deadlock) -e 's/^  WRITES: .*/  WRITES: 2;/' \
	-e 's/^  SLOT_RULE: .*/  SLOT_RULE: CREDIT_AT_FETCH;/'
MODEL_EDIT_hn_messages_write_not_held := -e 's/^  HOLD_WRITE_MERGE: .*/  HOLD_WRITE_MERGE: false;/'
MODEL_EDIT_hn_messages_listed_merge := $(MODEL_BASE_hn_messages_snoops) \
	-e 's/^  LISTED_MERGE_INTO_FILL: .*/  LISTED_MERGE_INTO_FILL: false;/'
MODEL_EDIT_hn_messages_kept_merge := $(MODEL_BASE_hn_messages_snoops) -e 's/^  KEPT_ON_MISS: .*/  KEPT_ON_MISS: false;/'
MODEL_EDIT_hn_messages_fill_behind_hold := -e 's/^  PASS_HELD_MERGE: .*/  PASS_HELD_MERGE: false;/'
MODEL_EDIT_hn_slice_pipeline_no_bypass := -e 's/^  SET_BYPASS: .*/  SET_BYPASS: false;/'
MODEL_EDIT_hn_slice_pipeline_no_spacing := -e 's/^  WRITE_SPACING: .*/  WRITE_SPACING: false;/'
MODEL_EDIT_hn_slice_pipeline_queue_age := -e 's/^  OLDER_IN_ALL_QUEUES: .*/  OLDER_IN_ALL_QUEUES: false;/'
MODEL_EDIT_hn_slice_pipeline_lookup_spacing := -e 's/^  LOOKUP_SPACING: .*/  LOOKUP_SPACING: false;/'
MODEL_EDIT_hn_slice_pipeline_table_room := -e 's/^  TABLE_ROOM_IN_FLIGHT: .*/  TABLE_ROOM_IN_FLIGHT: false;/'
MODEL_EDIT_hn_slice_pipeline_fill_behind_hold := -e 's/^  PASS_HELD_MERGE: .*/  PASS_HELD_MERGE: false;/'

# an entry freed before its FILL_DONE
MODEL_EDIT_hn_messages_early_release := -e 's/entries\[e\]\.done & entries\[e\]\.fetch = NO_FETCH/entries[e].done/'

# a second miss that sends its own FETCH and fills as well
MODEL_EDIT_hn_messages_duplicate_fill := -e 's/first := !owned(m\.block);/first := true;/'

# a memory that keeps its credits
MODEL_EDIT_hn_messages_lost_credit := -e 's/^  credits := credits + 1;/  credits := credits + 0;/'

# a write buffer that is never written
MODEL_EDIT_hn_slice_pipeline_no_drain := -e 's/^  drain := chosen = .*/  drain := false;/'

# an arbiter that never serves the lookup queue first
MODEL_EDIT_hn_slice_pipeline_no_priority := -e 's/^    if eligible(lookup) then/    if false then/'

model_source = $(MODEL_SOURCE)/$(if $(findstring hn_slice_pipeline,$(1)),hn_slice_pipeline,hn_messages).m

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/hn_messages.m $(MODEL_SOURCE)/hn_slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(MODEL_BASE_$*) $(MODEL_EDIT_$*) $(call model_source,$*) > $@

# a data error must not be hidden behind a deadlock found first
MODEL_DATA_FAILS := hn_messages_stale_fill hn_messages_replay hn_messages_snoop_merge hn_messages_write_not_held \
	hn_messages_listed_merge hn_messages_kept_merge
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
MODEL_EXPECT_hn_messages_replay := data: tags differ
MODEL_EXPECT_hn_messages_snoop_merge := data: tags differ|order: home tags
MODEL_EXPECT_hn_messages_response_wait := deadlock
MODEL_EXPECT_hn_messages_reserve_at_fetch := deadlock
MODEL_EXPECT_hn_messages_write_not_held := data: tags differ|order: home tags
MODEL_EXPECT_hn_messages_listed_merge := data: tags differ|order: home tags
MODEL_EXPECT_hn_messages_kept_merge := data: tags differ
MODEL_EXPECT_hn_messages_fill_behind_hold := deadlock
MODEL_EXPECT_hn_slice_pipeline_no_bypass := order: (write|lookup) misses
MODEL_EXPECT_hn_slice_pipeline_no_spacing := order: (write|lookup) misses
MODEL_EXPECT_hn_slice_pipeline_queue_age := order: an operation passes
MODEL_EXPECT_hn_slice_pipeline_lookup_spacing := order: write merge performed while
MODEL_EXPECT_hn_slice_pipeline_table_room := pending-miss table overflow
MODEL_EXPECT_hn_slice_pipeline_fill_behind_hold := deadlock: work waits
MODEL_EXPECT_hn_messages_early_release := unexpected|slots: every write-back slot
MODEL_EXPECT_hn_messages_duplicate_fill := ownership
MODEL_EXPECT_hn_messages_lost_credit := credits: every memory slot
MODEL_EXPECT_hn_slice_pipeline_no_drain := deadlock: work waits
MODEL_EXPECT_hn_slice_pipeline_no_priority := timing: a lookup without conflict

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	! $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -E '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/$*.log
	touch $@
