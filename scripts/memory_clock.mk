# ==============================================================================
# memory_clock.mk  Memory clock arrival check of either level
# ==============================================================================

MEMORY_CLOCK_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MEMORY_CLOCK_ROOT   := $(abspath $(MEMORY_CLOCK_MK_DIR)/..)
FLOW_HOME           ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Level and database
# ------------------------------------------------------------------------------

LEVEL ?= dwc_slice

# MEMORY_CLOCK_SUFFIX=_eco checks the kit-update ECO builds instead.
MEMORY_CLOCK_SUFFIX  ?=
# The frozen top is its port-clock stage (flow/top_port_clock.mk).
MEMORY_CLOCK_BUILD := $(LEVEL)$(MEMORY_CLOCK_SUFFIX)
ifeq ($(MEMORY_CLOCK_BUILD),tracery_dwc)
MEMORY_CLOCK_BUILD := tracery_dwc_port_clock
endif
# The top ECO is its second round (flow/top_eco_round2.mk).
ifeq ($(MEMORY_CLOCK_BUILD),tracery_dwc_eco)
MEMORY_CLOCK_BUILD := tracery_dwc_eco_round2
endif
MEMORY_CLOCK_RESULTS := $(MEMORY_CLOCK_ROOT)/build/$(MEMORY_CLOCK_BUILD)/results/asap7/$(LEVEL)/base
MEMORY_CLOCK_OUT     ?= $(MEMORY_CLOCK_ROOT)/build/memory_clock$(MEMORY_CLOCK_SUFFIX)/$(LEVEL)
MEMORY_CLOCK_CORNERS ?= slow fast
MEMORY_CLOCK_THREADS ?= 2
MEMORY_CLOCK_VIEWS   ?= $(MEMORY_CLOCK_ROOT)/build/tracery_dwc$(MEMORY_CLOCK_SUFFIX)/views

# Without ODB the level's final database is checked with its SPEF. A database
# given on its own, such as 4_cts.odb, is timed on placement estimates unless
# SPEF is given too.
MEMORY_CHECK_ODB  = $(abspath $(or $(ODB),$(MEMORY_CLOCK_RESULTS)/6_final.odb))
MEMORY_CHECK_SDC  = $(abspath $(or $(SDC),$(MEMORY_CLOCK_RESULTS)/6_final.sdc))
MEMORY_CHECK_SPEF = $(abspath $(if $(ODB),$(SPEF),$(MEMORY_CLOCK_RESULTS)/6_final.spef))

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

.PHONY: memory-clock-check

# One openroad session for each corner, with the level's own Liberty lists
memory-clock-check: MEMORY_CLOCK_DIR = $(abspath $(MEMORY_CLOCK_OUT))
memory-clock-check:
	@mkdir -p $(MEMORY_CLOCK_DIR)
	@status=0; \
	for corner in $(MEMORY_CLOCK_CORNERS); do \
	  stem=memory_clock_$(LEVEL)_$$corner; \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(MEMORY_CLOCK_ROOT)/flow/$(LEVEL)/config.mk \
	    WORK_HOME=$(MEMORY_CLOCK_DIR) SLICE_VIEWS=$(MEMORY_CLOCK_VIEWS) \
	    NUM_CORES=$(MEMORY_CLOCK_THREADS) \
	    RUN_SCRIPT=$(MEMORY_CLOCK_MK_DIR)/memory_clock_check.tcl \
	    RUN_LOG_NAME_STEM=$$stem \
	    MEMORY_CHECK_CORNER=$$corner \
	    MEMORY_CHECK_ODB=$(MEMORY_CHECK_ODB) \
	    MEMORY_CHECK_SDC=$(MEMORY_CHECK_SDC) \
	    MEMORY_CHECK_SPEF="$(MEMORY_CHECK_SPEF)" \
	    MEMORY_CHECK_REPORT=$(MEMORY_CLOCK_DIR)/$$stem.rpt \
	    run > $(MEMORY_CLOCK_DIR)/$$stem.log 2>&1 || status=1; \
	  grep -E '^  |^Memory clocks|^memory_clock_check' $(MEMORY_CLOCK_DIR)/$$stem.log \
	    || tail -20 $(MEMORY_CLOCK_DIR)/$$stem.log; \
	done; \
	exit $$status

# Both levels on their final databases, for the sign-off scripts
.PHONY: signoff-memory-clocks

signoff-memory-clocks:
	@status=0; \
	for level in dwc_slice tracery_dwc; do \
	  $(MAKE) --no-print-directory memory-clock-check LEVEL=$$level \
	    MEMORY_CLOCK_OUT=$(abspath $(SCRIPTS_OUT))/memory_clock || status=1; \
	done; \
	exit $$status
