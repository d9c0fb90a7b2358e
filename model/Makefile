# Murphi models and the transaction model

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
RUN := bash $(MODEL_DIR)/run_murphi.sh
MESSAGES := $(MODEL_DIR)/amq_messages.m
PIPELINE := $(MODEL_DIR)/amq_slice_pipeline.m
SEED ?= 1

.PHONY: model model-negative murphi txn clean
.NOTPARALLEL:

model: murphi txn

murphi:
	$(RUN) amq_messages $(MESSAGES) $(BUILD) pass stuttering
	$(RUN) amq_slice_pipeline $(PIPELINE) $(BUILD) pass stuttering
	$(RUN) amq_slice_pipeline_words3 $(PIPELINE) $(BUILD) pass stuttering SEG_WORDS=3 FULL_BOUND=1

txn:
	python3 $(MODEL_DIR)/amq_txn.py --seed $(SEED)

# Each run below breaks one rule and must stop on the named error.
model-negative:
	$(RUN) neg_regrant_full $(MESSAGES) $(BUILD) "egress word into a full NIC buffer" stuttering REGRANT=1
	$(RUN) neg_regrant_none $(MESSAGES) $(BUILD) 'invariant "held messages can always move" failed' stuttering REGRANT=2
	$(RUN) neg_open $(PIPELINE) $(BUILD) "two writes to one count in one cycle" stuttering BROKEN_OPEN=true
	$(RUN) neg_full $(PIPELINE) $(BUILD) "append to a full segment" stuttering BROKEN_FULL=true
	$(RUN) neg_unread $(PIPELINE) $(BUILD) "append overwrote an unread word" stuttering BROKEN_UNREAD=true
	$(RUN) neg_port $(PIPELINE) $(BUILD) "two accesses to one class SRAM in one cycle" stuttering BROKEN_PORT=true
	$(RUN) neg_urgent $(PIPELINE) $(BUILD) "unhindered message written after edge E+8" stuttering BROKEN_URGENT=true
	$(RUN) neg_age_deadlock $(PIPELINE) $(BUILD) "deadlock" stuttering BROKEN_AGE=true
	$(RUN) neg_age_liveness $(PIPELINE) $(BUILD) 'liveness property "the slice drains" violated' off BROKEN_AGE=true
	$(RUN) neg_loose_latency $(PIPELINE) $(BUILD) "unhindered message written after edge E+8" stuttering SEG_WORDS=3 LOOSE_UNHINDERED=true
	$(RUN) neg_prompt $(PIPELINE) $(BUILD) "prompt message not written at edge E+5" stuttering E5_OWN_SEGMENT=true
	python3 $(MODEL_DIR)/amq_txn.py --seed $(SEED) --cycles 20000 --depths 4 --streams 1; \
	    status=$$?; \
	    if [ $$status -eq 1 ]; then echo "PASS transaction model with one flush stream fails as it must"; \
	    else echo "FAIL transaction model with one flush stream did not fail"; exit 1; fi

clean:
	rm -rf $(BUILD)
