MODEL_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_SRC := $(MODEL_ROOT)/murphi
MODEL_OUT := $(MODEL_ROOT)/../build/model

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# runs that must pass, revision B1 as the models stand and release 1.0
# with the count clear and the underflow block taken out
MODEL_PASS := protocol pipeline pipeline_limit protocol_release_1_0 pipeline_release_1_0

# runs with one design rule broken, each of which must fail with its message
MODEL_FAIL := protocol_retires_dropped protocol_queue_kept pipeline_judge_early \
	pipeline_net_delta pipeline_report_next pipeline_limit_tight pipeline_wait_short \
	protocol_flip_split pipeline_flip_split protocol_buffer_kept \
	protocol_queue_kept_blocked protocol_loaded_kept protocol_clear_early \
	pipeline_clear_early

MODEL_SOURCE_protocol := nhu_protocol
MODEL_SOURCE_protocol_release_1_0 := nhu_protocol
MODEL_SOURCE_protocol_retires_dropped := nhu_protocol
MODEL_SOURCE_protocol_queue_kept := nhu_protocol
MODEL_SOURCE_protocol_flip_split := nhu_protocol
MODEL_SOURCE_protocol_buffer_kept := nhu_protocol
MODEL_SOURCE_protocol_queue_kept_blocked := nhu_protocol
MODEL_SOURCE_protocol_loaded_kept := nhu_protocol
MODEL_SOURCE_protocol_clear_early := nhu_protocol
MODEL_SOURCE_pipeline := nhu_pipeline
MODEL_SOURCE_pipeline_release_1_0 := nhu_pipeline
MODEL_SOURCE_pipeline_limit := nhu_pipeline
MODEL_SOURCE_pipeline_judge_early := nhu_pipeline
MODEL_SOURCE_pipeline_net_delta := nhu_pipeline
MODEL_SOURCE_pipeline_report_next := nhu_pipeline
MODEL_SOURCE_pipeline_limit_tight := nhu_pipeline
MODEL_SOURCE_pipeline_wait_short := nhu_pipeline
MODEL_SOURCE_pipeline_flip_split := nhu_pipeline
MODEL_SOURCE_pipeline_clear_early := nhu_pipeline

MODEL_EDIT_protocol_release_1_0 := s/^  UNDERFLOW_BLOCK: true;/  UNDERFLOW_BLOCK: false;/;s/^  COUNT_CLEAR: true;/  COUNT_CLEAR: false;/
MODEL_EDIT_pipeline_release_1_0 := s/^  UNDERFLOW_BLOCK: true;/  UNDERFLOW_BLOCK: false;/;s/^  COUNT_CLEAR: true;/  COUNT_CLEAR: false;/
MODEL_EDIT_pipeline_limit := s/^  LIMIT_RUN: false;/  LIMIT_RUN: true;/
MODEL_EDIT_protocol_retires_dropped := s/^  COUNT_WHILE_DISABLED: true;/  COUNT_WHILE_DISABLED: false;/
MODEL_EDIT_protocol_queue_kept := s/^  DISCARD_QUEUE_ON_PARITY: true;/  DISCARD_QUEUE_ON_PARITY: false;/
MODEL_EDIT_pipeline_judge_early := s/^  JUDGE_AT_EVENTS: false;/  JUDGE_AT_EVENTS: true;/
MODEL_EDIT_pipeline_net_delta := s/^  NET_DELTA: false;/  NET_DELTA: true;/
MODEL_EDIT_pipeline_report_next := s/^  REPORT_NEXT_EPOCH: false;/  REPORT_NEXT_EPOCH: true;/
MODEL_EDIT_pipeline_limit_tight := s/^  LIMIT_RUN: false;/  LIMIT_RUN: true;/;s/^  COUNT_LIMIT: COUNT_STOP + 17;/  COUNT_LIMIT: COUNT_STOP + 16;/
MODEL_EDIT_pipeline_wait_short := s/^  DRAIN_LATENCY: 12;/  DRAIN_LATENCY: 11;/
MODEL_EDIT_protocol_flip_split := s/^  STOP_HOLDS_FLIP: true;/  STOP_HOLDS_FLIP: false;/
MODEL_EDIT_pipeline_flip_split := s/^  STOP_SENDS_FLIP: false;/  STOP_SENDS_FLIP: true;/
MODEL_EDIT_protocol_buffer_kept := s/^  STOP_FREES_BUFFER: true;/  STOP_FREES_BUFFER: false;/
MODEL_EDIT_protocol_queue_kept_blocked := s/^  STOP_DISCARDS_QUEUE: true;/  STOP_DISCARDS_QUEUE: false;/
MODEL_EDIT_protocol_loaded_kept := s/^  STOP_CLEARS_LOADED: true;/  STOP_CLEARS_LOADED: false;/
MODEL_EDIT_protocol_clear_early := s/^  CLEAR_WAITS_OUT: true;/  CLEAR_WAITS_OUT: false;/
MODEL_EDIT_pipeline_clear_early := s/^  CLEAR_WAITS_OUT: true;/  CLEAR_WAITS_OUT: false;/

MODEL_EXPECT_protocol_retires_dropped := count equals stamps less retires, lost and cleared reports
MODEL_EXPECT_protocol_queue_kept := lookup read another version than its epoch holds
MODEL_EXPECT_pipeline_judge_early := write to a slot while a lookup of its epoch is in flight
MODEL_EXPECT_pipeline_net_delta := false retire cancelled a stamp unseen
MODEL_EXPECT_pipeline_report_next := retire reached the count before its stamp
MODEL_EXPECT_pipeline_limit_tight := in-flight count above its limit
MODEL_EXPECT_pipeline_wait_short := drain wait outlasts its last retire
MODEL_EXPECT_protocol_flip_split := sequencer and partition epochs agree once no flip is on its way
MODEL_EXPECT_pipeline_flip_split := sequencer and partition epochs agree once no flip is on its way
MODEL_EXPECT_protocol_buffer_kept := a buffer is applying only while a batch is in progress
MODEL_EXPECT_protocol_queue_kept_blocked := no batch stays committed while updates are blocked
MODEL_EXPECT_protocol_loaded_kept := batch dropped after its flip with the tables marked loaded
MODEL_EXPECT_protocol_clear_early := write to a slot while a lookup of its epoch is in flight
MODEL_EXPECT_pipeline_clear_early := write to a slot while a lookup of its epoch is in flight

# the message model's failing copies run on one thread, because the search
# order of several threads varies and protocol_queue_kept can then stop at a
# second symptom of its broken rule (finished batch missing from a slot)
MODEL_ONE_THREAD := $(filter protocol_%,$(MODEL_FAIL))

# the cycle model idles in place by design, so only a state without any
# enabled rule counts as a deadlock there
MODEL_FLAGS_nhu_protocol :=
MODEL_FLAGS_nhu_pipeline := --deadlock-detection stuck

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAIL:%=$(MODEL_OUT)/%.fail)
	@echo "model: $(words $(MODEL_PASS)) runs passed, $(words $(MODEL_FAIL)) broken rules caught"

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin
.SECONDEXPANSION:

$(MODEL_OUT)/%.m: $(MODEL_SRC)/$$(MODEL_SOURCE_$$*).m
	@mkdir -p $(@D)
	sed -e '$(MODEL_EDIT_$*)' $< > $@
	@if [ -n '$(MODEL_EDIT_$*)' ] && cmp -s $< $@; then echo "model: edit for $* matched nothing"; rm -f $@; exit 1; fi

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --quiet --threads $(if $(filter $*,$(MODEL_ONE_THREAD)),1,$(MODEL_THREADS)) $(MODEL_FLAGS_$(MODEL_SOURCE_$*)) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep "states," $(MODEL_OUT)/$*.log
	@touch $@

$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; test $$? -eq 1
	grep -F "$(MODEL_EXPECT_$*)" $(MODEL_OUT)/$*.log
	@touch $@
