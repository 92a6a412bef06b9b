MODEL_DIR := build/model
MODEL_RUN := MODEL_DIR=$(MODEL_DIR) sh model/run_model.sh
MESSAGES := model/dir_messages.m
PIPELINE := model/dir_pipeline.m

MESSAGES_EVICTION := AGENTS=2 CORES=1 LINES=2
PIPELINE_WAYS := AGENTS=1 LINES=4 WAYS=2 ENTRIES=3 PENDING=2
PIPELINE_ORDER := AGENTS=1 LINES=3 WAYS=1 ENTRIES=4 PENDING=3

UNTRACKED := invariant "every copy is tracked or being invalidated" failed
TWO_OWNERS := invariant "single owner, no other copy" failed
STUCK := invariant "outstanding work can progress without new requests" failed
OVERTAKEN := request served ahead of an older waiting request

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# each run must pass, or fail on exactly the check named after the model
model-messages:
	@status=0; \
	$(MODEL_RUN) messages_collision $(MESSAGES) pass || status=1; \
	$(MODEL_RUN) messages_eviction $(MESSAGES) pass $(MESSAGES_EVICTION) || status=1; \
	$(MODEL_RUN) messages_fault_release_at_completion $(MESSAGES) '$(UNTRACKED)' FAULT=1 || status=1; \
	$(MODEL_RUN) messages_fault_victim_ignores_pins $(MESSAGES) '$(UNTRACKED)' FAULT=2 $(MESSAGES_EVICTION) || status=1; \
	$(MODEL_RUN) messages_fault_keep_on_miss $(MESSAGES) 'GrantOwnedKeep to an agent without the data' FAULT=3 || status=1; \
	$(MODEL_RUN) messages_fault_wake_every_held $(MESSAGES) 'lookup out of arrival order' FAULT=4 || status=1; \
	$(MODEL_RUN) messages_fault_victim_wakes_nothing $(MESSAGES) '$(STUCK)' FAULT=5 $(MESSAGES_EVICTION) || status=1; \
	$(MODEL_RUN) messages_fault_victim_exempts_requester $(MESSAGES) '$(UNTRACKED)' FAULT=6 $(MESSAGES_EVICTION) || status=1; \
	exit $$status

# the fault run that ignores pins also trips the replay check of the conversion at the same
# depth, so it runs on one thread, which always reports the same first error
model-pipeline:
	@status=0; \
	$(MODEL_RUN) pipeline_lines $(PIPELINE) pass || status=1; \
	$(MODEL_RUN) pipeline_ways $(PIPELINE) pass $(PIPELINE_WAYS) || status=1; \
	$(MODEL_RUN) pipeline_order $(PIPELINE) pass $(PIPELINE_ORDER) || status=1; \
	$(MODEL_RUN) pipeline_wake_as_written $(PIPELINE) '$(STUCK)' PROPOSED_WAKE=false || status=1; \
	$(MODEL_RUN) pipeline_hold_as_written $(PIPELINE) '$(TWO_OWNERS)' PROPOSED_HOLD=false || status=1; \
	$(MODEL_RUN) pipeline_reserve_as_written $(PIPELINE) 'no entry for a victim' PROPOSED_RESERVE=false $(PIPELINE_WAYS) || status=1; \
	$(MODEL_RUN) pipeline_order_as_written $(PIPELINE) '$(OVERTAKEN)' PROPOSED_ORDER=false $(PIPELINE_ORDER) || status=1; \
	$(MODEL_RUN) pipeline_fault_replay_matches $(PIPELINE) '$(STUCK)' FAULT=1 || status=1; \
	$(MODEL_RUN) pipeline_fault_no_reservation $(PIPELINE) 'no entry for a victim' FAULT=2 $(PIPELINE_WAYS) || status=1; \
	$(MODEL_RUN) pipeline_fault_odd_reads $(PIPELINE) 'a waiting lookup could not read two cycles after the last read' FAULT=3 || status=1; \
	$(MODEL_RUN) pipeline_fault_one_deep_bypass $(PIPELINE) 'bypass gave a stale row' FAULT=4 || status=1; \
	$(MODEL_RUN) pipeline_fault_hold_behind_freed_tail $(PIPELINE) '$(STUCK)' FAULT=5 || status=1; \
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_fault_victim_ignores_pins $(PIPELINE) '$(UNTRACKED)' FAULT=6 || status=1; \
	$(MODEL_RUN) pipeline_fault_no_conversion $(PIPELINE) '$(TWO_OWNERS)' FAULT=7 || status=1; \
	$(MODEL_RUN) pipeline_fault_converted_read_counted $(PIPELINE) 'second read for one request' FAULT=8 || status=1; \
	$(MODEL_RUN) pipeline_fault_replay_by_entry $(PIPELINE) '$(OVERTAKEN)' FAULT=9 $(PIPELINE_ORDER) || status=1; \
	$(MODEL_RUN) pipeline_fault_lookup_passes_waiter $(PIPELINE) '$(OVERTAKEN)' FAULT=10 $(PIPELINE_ORDER) || status=1; \
	exit $$status
