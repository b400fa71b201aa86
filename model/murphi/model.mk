# =============================================================================
# model.mk  Murphi models of the slice pipeline and unit messages
# =============================================================================

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD  ?= build/murphi
RUMUR        ?= rumur
MODEL_CC     ?= cc
RUMUR_FLAGS  := --threads 4 --pack-state off
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-slice-pipeline model-slice-pipeline-dr1 model-messages

model: model-slice-pipeline model-slice-pipeline-dr1 model-messages

# -----------------------------------------------------------------------------
# Verifier build
# -----------------------------------------------------------------------------

# $(1) verifier name, $(2) model file
define model_verifier
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# $(1) verifier name; fails unless the whole state space is free of errors
define model_pass
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { grep -A 3 'error trace' $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	@echo "MODEL $(1) pass: $$(grep 'rules fired in' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//')"
endef

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

model-slice-pipeline:
	$(call model_verifier,slice_pipeline,$(MODEL_SOURCE)/slice_pipeline.m)
	$(call model_pass,slice_pipeline)

model-messages:
	$(call model_verifier,messages,$(MODEL_SOURCE)/messages.m)
	$(call model_pass,messages)

# The spacing of 1 between an EVENT and a READ must give a counterexample.
model-slice-pipeline-dr1:
	mkdir -p $(MODEL_BUILD)
	sed -E 's/^(  EVENT_READ_GAP +: )2;/\11;/' $(MODEL_SOURCE)/slice_pipeline.m > $(MODEL_BUILD)/slice_pipeline_dr1.m
	grep -Eq '^  EVENT_READ_GAP +: 1;' $(MODEL_BUILD)/slice_pipeline_dr1.m
	$(call model_verifier,slice_pipeline_dr1,$(MODEL_BUILD)/slice_pipeline_dr1.m)
	! $(MODEL_BUILD)/slice_pipeline_dr1 > $(MODEL_BUILD)/slice_pipeline_dr1.log 2>&1
	grep -q 'Assertion failed' $(MODEL_BUILD)/slice_pipeline_dr1.log
	@echo "MODEL slice_pipeline_dr1 counterexample as expected: $$(grep 'Assertion failed' $(MODEL_BUILD)/slice_pipeline_dr1.log | sed 's/.*: //')"
