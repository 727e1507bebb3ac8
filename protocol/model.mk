PROTOCOL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/protocol
MODEL_THREADS ?= 2
MODEL_RUN = MODEL_THREADS=$(MODEL_THREADS) sh $(PROTOCOL_DIR)/run_model.sh $(MODEL_BUILD)

MODEL_MESSAGE := $(PROTOCOL_DIR)/message.m
MODEL_PIPELINE := $(PROTOCOL_DIR)/pipeline.m

# sizes beside the two-channel default
MODEL_ONE_CHANNEL := CHANNELS=1 TRACKER_DEPTH=3 QUEUE_DEPTH=3 POOL_LINES=3 CREDITS=2 IDS=5 TAKEN=2
MODEL_FOUR_QUEUES := CHANNELS=1 TRAFFIC_CLASSES=2 TRACKER_DEPTH=3 QUEUE_DEPTH=1 POOL_LINES=2 \
  CREDITS=2 IDS=4 STAMPS=16 HOLD_OFF=7
MODEL_RELEASE_LATE := RELEASE_DELAY=1 DRAIN_LIMIT=10

.PHONY: model model-faults model-setup

model:
	@command -v rumur > /dev/null || { echo "rumur is not installed, run make model-setup" >&2; exit 1; }
	@$(MODEL_RUN) message_two_channels $(MODEL_MESSAGE) ""
	@$(MODEL_RUN) message_one_channel $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL)"
	@$(MODEL_RUN) message_four_queues $(MODEL_MESSAGE) "$(MODEL_FOUR_QUEUES)"
	@$(MODEL_RUN) pipeline $(MODEL_PIPELINE) ""
	@$(MODEL_RUN) pipeline_release_late $(MODEL_PIPELINE) "$(MODEL_RELEASE_LATE)"

# each fault must stop the checker with its own error
model-faults:
	@command -v rumur > /dev/null || { echo "rumur is not installed, run make model-setup" >&2; exit 1; }
	@$(MODEL_RUN) message_fault1 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=1" "pool line owned by one request"
	@$(MODEL_RUN) message_fault2 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=2" "passed an older conflicting request"
	@$(MODEL_RUN) message_fault3 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=3" "queued stamps compare exactly"
	@$(MODEL_RUN) message_fault4 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=4" "quiesce drains to IDLE"
	@$(MODEL_RUN) message_fault5 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=5" "header flit while data flits were owed"
	@$(MODEL_RUN) message_fault6 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=6" "carries another write's beats"
	@$(MODEL_RUN) message_fault7 $(MODEL_MESSAGE) "$(MODEL_FOUR_QUEUES) FAULT=7" "passed-over count within bound"
	@$(MODEL_RUN) message_fault8 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=8" "no write left half taken"
	@$(MODEL_RUN) message_fault9 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=9" "IDLE only when nothing accepted is left"
	@$(MODEL_RUN) message_fault10 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=10" "IDLE only when nothing accepted is left"
	@$(MODEL_RUN) message_fault11 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=11" "request accepted after IDLE was read"
	@$(MODEL_RUN) message_fault12 $(MODEL_MESSAGE) "$(MODEL_ONE_CHANNEL) FAULT=12" "quiesce drains to IDLE"
	@$(MODEL_RUN) pipeline_fault1 $(MODEL_PIPELINE) "FAULT=1" "row holds no stale dependence"
	@$(MODEL_RUN) pipeline_fault2 $(MODEL_PIPELINE) "FAULT=2" "row misses no real dependence"
	@$(MODEL_RUN) pipeline_fault3 $(MODEL_PIPELINE) "FAULT=3" "queued entry holds a valid tracker entry"
	@$(MODEL_RUN) pipeline_fault4 $(MODEL_PIPELINE) "FAULT=4" "row misses no real dependence"
	@$(MODEL_RUN) pipeline_drain6 $(MODEL_PIPELINE) "DRAIN_LIMIT=6" "waited past the drain limit"
	@$(MODEL_RUN) pipeline_release_late_fault1 $(MODEL_PIPELINE) "$(MODEL_RELEASE_LATE) FAULT=1" "row holds no stale dependence"
	@$(MODEL_RUN) pipeline_release_late_drain9 $(MODEL_PIPELINE) "RELEASE_DELAY=1 DRAIN_LIMIT=9" "waited past the drain limit"

model-setup:
	apt-get update
	apt-get install -y rumur
