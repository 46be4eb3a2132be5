# Protocol models, the reference model's self-test and the shared streams

BUILD ?= ../build/model
CHECK = python3 check_model.py --build $(BUILD)
MESSAGES = $(CHECK) messages.m
PIPELINE = $(CHECK) pipeline.m --deadlock stuttering

# Each verifier takes two threads, so runs go one at a time.
.NOTPARALLEL:

.PHONY: all self-test streams messages pipeline \
	messages-slice-reset messages-mesh-reset messages-memory-reset messages-all-faults \
	messages-three-requesters messages-two-ways messages-three-lines messages-as-written \
	pipeline-small pipeline-four-lines pipeline-large pipeline-as-written

all: self-test streams messages pipeline

self-test:
	python3 test_model.py

# The committed streams must be what the generator writes now.
streams:
	python3 make_streams.py --check ../tests/cases

messages: messages-slice-reset messages-mesh-reset messages-memory-reset messages-all-faults \
	messages-three-requesters messages-two-ways messages-three-lines messages-as-written

messages-slice-reset:
	$(MESSAGES) $@ --set MESH_RESETS=0 --set MEMORY_RESETS=0

messages-mesh-reset:
	$(MESSAGES) $@ --set SLICE_RESETS=0 --set MEMORY_RESETS=0

messages-memory-reset:
	$(MESSAGES) $@ --set SLICE_RESETS=0 --set MESH_RESETS=0

messages-all-faults:
	$(MESSAGES) $@ --set PROGRESS=0

messages-three-requesters:
	$(MESSAGES) $@ --set REQUESTERS=3 --set SLICE_RESETS=0 --set MESH_RESETS=0 --set MEMORY_RESETS=0

messages-two-ways:
	$(MESSAGES) $@ --set WAYS=2 --set SLICE_RESETS=0 --set MESH_RESETS=0 --set MEMORY_RESETS=0

messages-three-lines:
	$(MESSAGES) $@ --set LINES=3 --set SLICE_RESETS=0 --set MESH_RESETS=0 --set MEMORY_RESETS=0

# The rules as the specification words them, each of which fails. One thread keeps the
# search order, and so the first error found, the same from run to run.
messages-as-written: MESSAGES += --threads 1
messages-as-written:
	$(MESSAGES) messages-same-line-to-replay --set SAME_LINE_TO_REPLAY=1 \
		--set SLICE_RESETS=0 --set MESH_RESETS=0 --set MEMORY_RESETS=0 \
		--expect "same-line request overtook an older one"
	$(MESSAGES) messages-wake-only-on-buffers --set WAKE_ONLY_ON_BUFFERS=1 \
		--set SLICE_RESETS=0 --set MESH_RESETS=0 --set MEMORY_RESETS=0 \
		--expect deadlock
	$(MESSAGES) messages-credits-at-rise --set CREDITS_AT_RISE=1 \
		--set SLICE_RESETS=0 --set MEMORY_RESETS=0 --expect deadlock
	$(MESSAGES) messages-short-peer-down --set SHORT_PEER_DOWN=1 \
		--set SLICE_RESETS=0 --set MEMORY_RESETS=0 \
		--expect "transaction ID reused before its response"

pipeline: pipeline-small pipeline-four-lines pipeline-large pipeline-as-written

pipeline-small:
	$(PIPELINE) $@

pipeline-four-lines:
	$(PIPELINE) $@ --set LINES=4

pipeline-large:
	$(PIPELINE) $@ --set REQUESTS=4 --set REPLAY_DEPTH=3 --set FILL_ENTRIES=2

pipeline-as-written: PIPELINE += --threads 1
pipeline-as-written:
	$(PIPELINE) pipeline-same-line-to-replay --set SAME_LINE_TO_REPLAY=1 \
		--expect "same-line request overtook an older one"
	$(PIPELINE) pipeline-write-to-filled-line --set SAME_LINE_TO_REPLAY=1 \
		--set REPLAY_DEPTH=3 --set CHECK_ORDER=0 \
		--expect "a line newer than memory is dirty or on its way to memory"
	$(PIPELINE) pipeline-push-misses-event --set PUSH_MISSES_EVENT=1 --expect deadlock
	$(PIPELINE) pipeline-late-writeback-record --set WB_RECORD_EDGE=3 \
		--expect "writeback in flight means the line is not cached"
	$(PIPELINE) pipeline-wake-on-any-change --set WAKE_ON_ANY_CHANGE=1 \
		--expect "a miss was retried before its fill was written"
	$(PIPELINE) pipeline-head-only --set HEAD_ONLY=1 \
		--expect "an armed entry was held back"
