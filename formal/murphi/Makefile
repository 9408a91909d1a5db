# Murphi models, checked with rumur

BUILD ?= ../../build/murphi
export MURPHI_BUILD := $(BUILD)

RUN := ./run_model.sh
RUN_ONE := MURPHI_THREADS=1 ./run_model.sh

.PHONY: model design demonstrations

model:
	@status=0; \
	$(MAKE) --no-print-directory design || status=1; \
	$(MAKE) --no-print-directory demonstrations || status=1; \
	exit $$status

# design configuration: must pass
design:
	@status=0; \
	$(RUN) flow_protocol flow_protocol pass || status=1; \
	$(RUN) pending_pipeline pending_pipeline pass || status=1; \
	$(RUN) pending_pipeline pipeline_forwarding pass \
	  CANCEL_UPDATE=false CANCEL_WRITE=false BYPASS_UPDATE=true BYPASS_WRITE=true CHECK_LIVENESS=false || status=1; \
	$(RUN) pending_table pending_table pass CHECK_LIVENESS=false SCRUB=false DEADLINES=false || status=1; \
	$(RUN) pending_table pending_table_corrected pass CHECK_LIVENESS=false DISCARD=false || status=1; \
	$(RUN) pending_table pending_table_liveness pass FAULTS=0 CHECK_SWEEP=false DEADLINES=false || status=1; \
	$(RUN) pending_table pending_table_rewind_epoch pass \
	  INDICES=2 HOLD=false DEADLINES=false FAULTS=0 CHECK_LIVENESS=false || status=1; \
	exit $$status

# one design rule broken each: must report the named error (one thread, so the
# trace is the shortest and the same on every run)
demonstrations:
	@status=0; \
	$(RUN_ONE) flow_protocol flow_drain_at_dequeue "server received client data out of order" \
	  DRAIN_AT_EGRESS=false || status=1; \
	$(RUN_ONE) flow_protocol flow_ack_before_insert "client received a sequence number outside the cookie space" \
	  ACK_AFTER_INSERT=false || status=1; \
	$(RUN_ONE) flow_protocol flow_splice_during_replay "server received client data out of order" \
	  DIVERT_DURING_REPLAY=false || status=1; \
	$(RUN_ONE) flow_protocol flow_replay_unshifted "server received an acknowledgment in the cookie space" \
	  REPLAY_SHIFTED=false || status=1; \
	$(RUN_ONE) flow_protocol flow_synack_hit_forwarded "client received a sequence number outside the cookie space" \
	  SYN_ACK_HIT_REDERIVES=false || status=1; \
	$(RUN_ONE) flow_protocol flow_server_reset_closes_both "client received a sequence number outside the cookie space" \
	  SERVER_RESET_CLOSES_BOTH=true || status=1; \
	$(RUN_ONE) flow_protocol flow_reopen_on_data "client received a sequence number outside the cookie space" \
	  REOPEN_ANY_SEGMENT=true || status=1; \
	$(RUN_ONE) pending_pipeline pipeline_write_bypass_only 'invariant "no cell is lost" failed' \
	  CANCEL_UPDATE=false CANCEL_WRITE=false BYPASS_WRITE=true || status=1; \
	$(RUN_ONE) pending_pipeline pipeline_timeout_then_synack 'invariant "no cell has two owners" failed' \
	  CANCEL_UPDATE=false CANCEL_WRITE=false BYPASS_WRITE=true ADJACENT_PAIR=1 || status=1; \
	$(RUN_ONE) pending_pipeline pipeline_append_then_synack 'invariant "no cell is lost" failed' \
	  CANCEL_UPDATE=false CANCEL_WRITE=false BYPASS_WRITE=true ADJACENT_PAIR=2 || status=1; \
	$(RUN_ONE) pending_pipeline pipeline_append_then_synack_order "replay delivered a frame out of order" \
	  CANCEL_UPDATE=false CANCEL_WRITE=false BYPASS_WRITE=true ADJACENT_PAIR=2 CHECK_OWNERSHIP=false || status=1; \
	$(RUN_ONE) pending_pipeline pipeline_update_bypass_only 'invariant "no cell is lost" failed' \
	  CANCEL_UPDATE=false CANCEL_WRITE=false BYPASS_UPDATE=true || status=1; \
	$(RUN_ONE) pending_pipeline pipeline_cancel_write_only 'invariant "no cell is lost" failed' \
	  CANCEL_UPDATE=false || status=1; \
	$(RUN_ONE) pending_pipeline pipeline_cancel_update_only 'invariant "no cell is lost" failed' \
	  CANCEL_WRITE=false || status=1; \
	$(RUN_ONE) pending_table table_cancel_left_out 'invariant "no cell is lost" failed' \
	  CANCEL_R=false CANCEL_C=false CANCEL_U=false CANCEL_W=false CHECK_VALUE=false || status=1; \
	$(RUN_ONE) pending_table table_stale_value "an op decided on a value older than its index's last write" \
	  CANCEL_R=false CANCEL_C=false CANCEL_U=false CANCEL_W=false || status=1; \
	$(RUN_ONE) pending_table table_cancel_without_r 'invariant "no cell is lost" failed' \
	  CANCEL_R=false CHECK_VALUE=false || status=1; \
	$(RUN_ONE) pending_table table_cancel_without_c 'invariant "no cell is lost" failed' \
	  CANCEL_C=false CHECK_VALUE=false || status=1; \
	$(RUN_ONE) pending_table table_cancel_without_u 'invariant "no cell is lost" failed' \
	  CANCEL_U=false CHECK_VALUE=false || status=1; \
	$(RUN_ONE) pending_table table_cancel_without_w 'invariant "no cell is lost" failed' \
	  CANCEL_W=false CHECK_VALUE=false || status=1; \
	$(RUN_ONE) pending_table table_reissue_left_out 'invariant "no cell is lost" failed' \
	  REISSUE=false || status=1; \
	$(RUN_ONE) pending_table table_rewind_left_out \
	  'invariant "a retried visit of the sweep is made again within its pass" failed' \
	  REWIND=false || status=1; \
	$(RUN_ONE) pending_table table_sweep_skip \
	  'invariant "a retried visit of the sweep is made again within its pass" failed' \
	  INDICES=2 HOLD=false DEADLINES=false FAULTS=0 REWIND_EPOCH=false || status=1; \
	$(RUN_ONE) pending_table table_discard_replay "a replay step acted on another flow's context" \
	  STEP_OWN=false || status=1; \
	$(RUN_ONE) pending_table table_discard_leak 'invariant "no cell is lost" failed' \
	  DISCARD_FREES=false || status=1; \
	exit $$status
