# Protocol models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_ENV = RUMUR=$(RUMUR) MODEL_CC=$(MODEL_CC) MODEL_THREADS=$(MODEL_THREADS) \
            MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT)

.PHONY: model model-pass model-fail model-wide

model: model-pass model-fail

# Check both models, one run after the other on MODEL_THREADS threads
model-pass:
	$(MODEL_ENV) MODEL_BUILD=$(MODEL_BUILD) model/run_model.sh pass message model/message.m

# Let caches read before their writeback data, which the mesh interface forbids
	$(MODEL_ENV) MODEL_BUILD=$(MODEL_BUILD) \
	  model/run_model.sh pass message-read-before-data model/message.m READ_BEFORE_DATA=1,REQUEST_DEPTH=4

# Check two lines with one snoop and one writeback open, so that reads park behind reads of the
# other line, with stray responses and the offer held on a parked read
	$(MODEL_ENV) MODEL_BUILD=$(MODEL_BUILD) \
	  model/run_model.sh pass pipeline model/pipeline.m \
	  SNOOPS_PER_LINE=1,SNOOPS_OPEN=1,WRITEBACKS_OPEN=1,STRAY_RESPONSES=1,WATCHDOG=1

# Check snoop chains on one line
	$(MODEL_ENV) MODEL_BUILD=$(MODEL_BUILD) \
	  model/run_model.sh pass pipeline-snoop-chain model/pipeline.m LINES=1,STRAY_RESPONSES=1

# Open all three entries to local requests, without snoops and with two reads and one writeback
# open, so that a replayed or parked read meets an unsent writeback, and hold the offer on a
# parked read while a writeback waits
	$(MODEL_ENV) MODEL_BUILD=$(MODEL_BUILD) \
	  model/run_model.sh pass pipeline-read-chain model/pipeline.m \
	  SNOOP_RESERVE=0,SNOOPS_OPEN=0,READS_OPEN=2,WRITEBACKS_OPEN=1,STRAY_RESPONSES=1,WATCHDOG=1

# Open all three entries to local requests on one line, for chains of three reads and grants held
# by a queued link line alone
	$(MODEL_ENV) MODEL_BUILD=$(MODEL_BUILD) \
	  model/run_model.sh pass pipeline-local-line model/pipeline.m \
	  SNOOP_RESERVE=0,SNOOPS_OPEN=0,LINES=1,STRAY_RESPONSES=1

# Check two lines with two open writebacks, one snoop and one read
	$(MODEL_ENV) MODEL_BUILD=$(MODEL_BUILD) \
	  model/run_model.sh pass pipeline-two-writebacks model/pipeline.m \
	  SNOOPS_PER_LINE=1,SNOOPS_OPEN=1,READS_OPEN=1,WRITEBACKS_OPEN=2,STRAY_RESPONSES=1

# Check snoop chains on two lines, with one read and one writeback
	$(MODEL_ENV) MODEL_BUILD=$(MODEL_BUILD) \
	  model/run_model.sh pass pipeline-snoop-lines model/pipeline.m \
	  READS_OPEN=1,WRITEBACKS_OPEN=1,STRAY_RESPONSES=1

# Break each rule in turn and require the models to catch it, four single-thread runs at a time
model-fail:
	grep -v '^#' model/negative_runs.txt | \
	  $(MODEL_ENV) MODEL_BUILD=$(MODEL_BUILD)/negative xargs -P 4 -L 1 \
	  sh -c 'run=$$0 source=$$1 settings=$$2; shift 2; model/run_model.sh fail "$$run" "model/$$source.m" "$$settings" "$$*"'

# Check the pipeline at its full size with credits returned per queue
model-wide:
	$(MODEL_ENV) MODEL_TIME_LIMIT=5400 MODEL_BUILD=$(MODEL_BUILD) \
	  model/run_model.sh pass pipeline-wide model/pipeline.m CREDIT_CHOICES=7,SNOOPS_OPEN=4
