# ==============================================================================
# kit_update.mk  Updated kit files for the ECO
# ==============================================================================

KIT_UPDATE_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KIT_UPDATE_ROOT   := $(abspath $(KIT_UPDATE_MK_DIR)/..)
FLOW_HOME         ?= /opt/orfs/flow
PYTHON            ?= python3

KIT_UPDATE_DIR      ?= $(KIT_UPDATE_ROOT)/build/kit_update
KIT_UPDATE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Files that the ECO reads
# ------------------------------------------------------------------------------

KIT_UPDATE_DONT_USE := $(KIT_UPDATE_DIR)/dont_use.txt
KIT_UPDATE_SET_RC   := $(KIT_UPDATE_DIR)/setRC.tcl
KIT_UPDATE_RULES    := $(KIT_UPDATE_DIR)/rcx_patterns.rules

# The report is written only when the comparison passes, so it stands for
# the whole update.
KIT_UPDATE_REPORT   := $(KIT_UPDATE_DIR)/kit_update.rpt

KIT_UPDATE_INPUTS := $(KIT_UPDATE_MK_DIR)/kit_update.py \
                     $(KIT_UPDATE_MK_DIR)/check_slvt.py \
                     $(KIT_UPDATE_PLATFORM)/config.mk \
                     $(KIT_UPDATE_PLATFORM)/setRC.tcl \
                     $(KIT_UPDATE_PLATFORM)/rcx_patterns.rules \
                     $(wildcard $(KIT_UPDATE_PLATFORM)/lef/*tech*.lef) \
                     $(wildcard $(KIT_UPDATE_PLATFORM)/lib/NLDM/*.lib*)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: kit-update kit-update-test

kit-update: $(KIT_UPDATE_REPORT)

$(KIT_UPDATE_REPORT): $(KIT_UPDATE_INPUTS)
	$(PYTHON) $(KIT_UPDATE_MK_DIR)/kit_update.py write \
	  --platform $(KIT_UPDATE_PLATFORM) --out $(KIT_UPDATE_DIR) \
	  --flow-dont-use '$(DONT_USE_BASE)'

kit-update-test:
	$(PYTHON) $(KIT_UPDATE_ROOT)/tests/test_kit_update.py
