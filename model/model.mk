# ============================================================================
# model.mk  --  protocol model checks with rumur
# ============================================================================

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

# constant NAME set to VALUE in a generated copy
model_set = -e 's/^\(  $(1) *\): [^;]*;/\1: $(2);/'

# configurations of the plan, each must find no error
MODEL_RUNS := table table_ignore table_late pipeline pipeline_margin

table.source           := table_protocol.m
table.settings         :=
table_ignore.source    := table_protocol.m
table_ignore.settings  := $(call model_set,IGNORE_STALL,1)
table_late.source      := table_protocol.m
table_late.settings    := $(call model_set,LATE_REPLAY,1)
pipeline.source        := pipeline.m
pipeline.settings      :=
pipeline_margin.source := pipeline.m
pipeline_margin.settings := $(call model_set,PACKETS,2) $(call model_set,RETURN_MIN,4) \
                            $(call model_set,RETURN_MAX,6) $(call model_set,FILLERS,1)

# broken rules, each must fail with its message
MODEL_BROKEN := table_no_older_filter table_stamp_only table_no_bypass \
                table_age_from_allocation table_entryless_unexpected table_stall_low \
                table_wide_stamps table_late_overflow \
                pipeline_no_older_filter pipeline_no_defer_filter pipeline_three_match_bits \
                pipeline_stale_allocation pipeline_slow_reaction pipeline_margin_low

table_no_older_filter.source       := table_protocol.m
table_no_older_filter.settings     := $(call model_set,OLDER_FILTER,0)
table_no_older_filter.expect       := decisions in a row committed nothing
table_stamp_only.source            := table_protocol.m
table_stamp_only.settings          := $(call model_set,TAG_MATCH,0)
table_stamp_only.expect            := commit overtakes an older update
table_no_bypass.source             := table_protocol.m
table_no_bypass.settings           := $(call model_set,REPLAY_BYPASS,0)
table_no_bypass.expect             := entry aged out although every replay was on time
table_age_from_allocation.source   := table_protocol.m
table_age_from_allocation.settings := $(call model_set,AGE_RESTART,0)
table_age_from_allocation.expect   := entry aged out although every replay was on time
table_entryless_unexpected.source  := table_protocol.m
table_entryless_unexpected.settings := $(call model_set,ENTRYLESS_NEW,0) $(call model_set,LATE_REPLAY,1)
table_entryless_unexpected.expect  := replay without an entry
table_stall_low.source             := table_protocol.m
table_stall_low.settings           := $(call model_set,STALL_FREE,PIPE + LAG - 1)
table_stall_low.expect             := table full for an obedient sender
table_wide_stamps.source           := table_protocol.m
table_wide_stamps.settings         := $(call model_set,STAMP_SPAN,0)
table_wide_stamps.expect           := decisions in a row committed nothing
table_late_overflow.source         := table_protocol.m
table_late_overflow.settings       := $(call model_set,PACKETS,6) $(call model_set,LATE_REPLAY,1) \
                                      $(call model_set,LATE_FULL_ALLOWED,0)
table_late_overflow.expect         := table full for an obedient sender
pipeline_no_older_filter.source    := pipeline.m
pipeline_no_older_filter.settings  := $(call model_set,OLDER_FILTER,0)
pipeline_no_older_filter.expect    := decisions in a row committed nothing
pipeline_no_defer_filter.source    := pipeline.m
pipeline_no_defer_filter.settings  := $(call model_set,DEFER_FILTER,0)
pipeline_no_defer_filter.expect    := commit overtakes an older update
pipeline_three_match_bits.source   := pipeline.m
pipeline_three_match_bits.settings := $(call model_set,MATCH_BITS,3)
pipeline_three_match_bits.expect   := read missed the latest committed value
pipeline_stale_allocation.source   := pipeline.m
pipeline_stale_allocation.settings := $(call model_set,LIVE_ALLOC,0)
pipeline_stale_allocation.expect   := entry allocated twice
pipeline_slow_reaction.source      := pipeline.m
pipeline_slow_reaction.settings    := $(pipeline_margin.settings) $(call model_set,REACTION,4)
pipeline_slow_reaction.expect      := more new headers after the stall than the margin
pipeline_margin_low.source         := pipeline.m
pipeline_margin_low.settings       := $(pipeline_margin.settings) $(call model_set,MARGIN,8)
pipeline_margin_low.expect         := more new headers after the stall than the margin

.PHONY: model model-broken model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the rumur package" >&2; exit 1; }

# generated model, verifier source and binary
define model_build
$(MODEL_BUILD)/$(1): $(MODEL_SOURCE)/$($(1).source) $(MODEL_SOURCE)/model.mk | model-tool
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $($(1).settings) $$< > $(MODEL_BUILD)/$(1).m
	@test "$$$$(echo "$($(1).settings)" | grep -o 's/^' | wc -l)" -eq \
	      "$$$$(diff $$< $(MODEL_BUILD)/$(1).m | grep -c '^>')" || \
	 { echo "model: $(1): a setting matched no constant" >&2; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --quiet \
	    --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $(MODEL_BUILD)/$(1).c -lpthread
endef
$(foreach run,$(MODEL_RUNS) $(MODEL_BROKEN),$(eval $(call model_build,$(run))))

model_run = \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1);

model_pass = \
	$(call model_run,$(1)) \
	if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): pass, $$states, $$seconds s"; \
	else \
	    echo "model $(1): FAIL (exit $$code), see $(MODEL_BUILD)/$(1).log"; status=1; \
	fi;

model_fail = \
	$(call model_run,$(1)) \
	if grep -q 'Assertion failed.*$($(1).expect)' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): fails as expected, $$states, $$seconds s"; \
	else \
	    echo "model $(1): MISSED ($($(1).expect)), see $(MODEL_BUILD)/$(1).log"; status=1; \
	fi;

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@status=0; \
	$(foreach run,$(MODEL_RUNS),$(call model_pass,$(run))) \
	exit $$status

model-broken: $(addprefix $(MODEL_BUILD)/,$(MODEL_BROKEN))
	@status=0; \
	$(foreach run,$(MODEL_BROKEN),$(call model_fail,$(run))) \
	exit $$status
