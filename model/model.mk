# Model checking of the merge rules

MODEL_DIRECTORY := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_CHECK = python3 $(MODEL_DIRECTORY)/check_model.py --build $(MODEL_BUILD) --threads 4 --timeout 600
MODEL_MESSAGES = $(MODEL_DIRECTORY)/merge_messages.m
MODEL_PIPELINE = --deadlock stuck $(MODEL_DIRECTORY)/merge_pipeline.m

.PHONY: model model-counterexamples

# both models pass with every rule on
model:
	$(MODEL_CHECK) $(MODEL_MESSAGES)
	$(MODEL_CHECK) $(MODEL_PIPELINE)

# each rule switched off gives its counterexample
model-counterexamples:
	$(MODEL_CHECK) --flip STANDBY_WHILE_STREAMING --expect "AIS for a number with a good copy" $(MODEL_MESSAGES)
	$(MODEL_CHECK) --flip LOSS_OF_BAD_COPY --expect "due time with only bad copies ended" $(MODEL_MESSAGES)
	$(MODEL_CHECK) --flip FREE_DISCARDED_SLOT --expect "slots have owners" $(MODEL_MESSAGES)
	$(MODEL_CHECK) --flip WRITTEN_FLAG --expect "entries own their copies" $(MODEL_MESSAGES)
	$(MODEL_CHECK) --flip UNLINK_GIVEN_UP --expect "orphan copy without its slot" $(MODEL_MESSAGES)
	$(MODEL_CHECK) --flip BYPASS --expect "compare decided on an outdated state" $(MODEL_PIPELINE)
	$(MODEL_CHECK) --flip A_BEFORE_B --expect "two control words in one compare" $(MODEL_PIPELINE)
	$(MODEL_CHECK) --flip RELEASE_FIRST --expect "compare decided on an outdated state" $(MODEL_PIPELINE)
	$(MODEL_CHECK) --flip ENDS_AFTER_COMPARE --expect "end of a copy whose entry the same cycle changed" $(MODEL_PIPELINE)
	$(MODEL_CHECK) --flip END_B_AFTER_END_A --expect "end of a copy whose entry the same cycle changed" $(MODEL_PIPELINE)
