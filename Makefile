# ==============================================================================
# Makefile  Tracery-DWC build, test and sign-off targets
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all test model-test cases signoff-function

all: test

# ------------------------------------------------------------------------------
# Flow stages of both levels, and the model checks
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/top.mk
include flow/eco.mk
include flow/top_port_clock.mk
include flow/top_eco_clock.mk
include flow/top_eco_round2.mk
include model/murphi/model.mk
include scripts/scan.mk
include tb/checks.mk
include scripts/signoff.mk
include scripts/kit_update.mk
include scripts/handoff.mk

# ------------------------------------------------------------------------------
# Reference model and vectors
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py --out $(CURDIR)/tests/cases

# ------------------------------------------------------------------------------
# Function checks of both levels
# ------------------------------------------------------------------------------

signoff-function:
	$(SIGNOFF) run signoff/dwc_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/tracery_dwc.toml --only lock,design,bench

# ------------------------------------------------------------------------------
# CI: the command that the README names
# ------------------------------------------------------------------------------

TOP_SYNTH_NETLIST = build/tracery_dwc/results/asap7/tracery_dwc/base/1_2_yosys.v

CI_STEPS = \
  model_selftest  '$(MAKE) --no-print-directory model-test' \
  vectors         'rm -rf build/cases && $(PYTHON) tests/gen_cases.py --out $(CURDIR)/build/cases && diff -r build/cases tests/cases' \
  slice_function  '$(SIGNOFF) run signoff/dwc_slice.toml --only lock,design,bench --out build/signoff/ci-slice' \
  top_function    '$(SIGNOFF) run signoff/tracery_dwc.toml --only lock,design,bench --out build/signoff/ci-top' \
  slice_mutants   '$(SIGNOFF) run signoff/dwc_slice.toml --only mutants -j 8 --out build/signoff/ci-slice-mutants' \
  top_mutants     '$(SIGNOFF) run signoff/tracery_dwc.toml --only mutants -j 8 --out build/signoff/ci-top-mutants' \
  slice_coverage  '$(SIGNOFF) run signoff/dwc_slice.toml --only coverage --out build/signoff/ci-slice-coverage' \
  top_coverage    '$(SIGNOFF) run signoff/tracery_dwc.toml --only coverage --out build/signoff/ci-top-coverage' \
  reset_xcheck    '$(MAKE) --no-print-directory reset-xcheck' \
  kit_update      '$(MAKE) --no-print-directory kit-update-test kit-update' \
  eco_wire_type   '$(MAKE) --no-print-directory eco-wire-test' \
  slice_place     '$(MAKE) --no-print-directory slice-ci' \
  slice_early     '$(SIGNOFF) run signoff/dwc_slice.toml --early $(SLICE_PLACED) --out build/signoff/ci-slice-early' \
  top_synth       '$(MAKE) --no-print-directory top-synth TOP_SLICE_STAGE=placed' \
  top_early       '$(SIGNOFF) run signoff/tracery_dwc.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/ci-top-early'

test:
	scripts/run_steps.sh $(CI_STEPS)
