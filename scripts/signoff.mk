# ==============================================================================
# signoff.mk  Full build, sign-off runs and the project's own checks
# ==============================================================================

SIGNOFF_OUT  ?= build/signoff
SCRIPTS_OUT  ?= build/signoff_scripts
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF
# The clock report also reads TT, where the stream port targets have a range
# of their own.
CLOCK_CORNERS ?= SS TT FF
# The frozen design has the tighter insertion limit at SS.
CLOCK_LEVEL   ?= frozen
STA          ?= sta -no_init -no_splash -exit

SLICE_RUN := $(SIGNOFF_OUT)/dwc_slice
TOP_RUN   := $(SIGNOFF_OUT)/tracery_dwc

.PHONY: signoff signoff-eco signoff-scripts signoff-slvt signoff-floorplan signoff-flat-sta signoff-clocks \
        signoff-scan signoff-xcheck

include scripts/memory_clock.mk

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Every step runs even after a failure, so one run lists all the open work,
# and the target fails at the end if any step failed. The frozen levels are
# judged first, then the kit-update ECO of each, with the project's own
# checks on both sets.
SIGNOFF_ECO_OUT := build/signoff_eco

# RELEASE=1 applies the command's release bars to all four runs: an open item
# fails, and figures are compared with runs/signoff.csv.
RELEASE ?=
SIGNOFF_FLAGS := $(if $(RELEASE),--release)

# Run it without -j: the flow's own make takes several stage goals at once,
# and with a job server it runs them side by side out of order.
signoff: slice-final top-repair-final
	@status=0; \
	$(SIGNOFF) run signoff/dwc_slice.toml $(SIGNOFF_FLAGS) --out $(SLICE_RUN) || status=1; \
	$(SIGNOFF) run signoff/tracery_dwc.toml $(SIGNOFF_FLAGS) --out $(TOP_RUN) || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	$(MAKE) --no-print-directory -k signoff-eco || status=1; \
	exit $$status

# The ECO runs keep the command's own folder names, and the project's checks
# read them through links under the names the frozen runs use.
signoff-eco: slice-eco-final
	@status=0; \
	$(SIGNOFF) run signoff/dwc_slice_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/tracery_dwc_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p $(SIGNOFF_ECO_OUT); \
	ln -sfn ../signoff/dwc_slice_eco $(SIGNOFF_ECO_OUT)/dwc_slice; \
	ln -sfn ../signoff/tracery_dwc_eco $(SIGNOFF_ECO_OUT)/tracery_dwc; \
	$(MAKE) --no-print-directory -k signoff-scripts SIGNOFF_OUT=$(SIGNOFF_ECO_OUT) \
	  SCRIPTS_OUT=build/signoff_scripts_eco MEMORY_CLOCK_SUFFIX=_eco CLOCK_LEVEL=eco \
	  TOP_FINAL_CHECK=$(TOP_ECO_SIGNED_RESULTS)/6_final.odb || status=1; \
	exit $$status

signoff-scripts: signoff-slvt signoff-floorplan signoff-flat-sta signoff-clocks \
                 signoff-memory-clocks signoff-scan signoff-xcheck

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

signoff-slvt:
	@mkdir -p $(SCRIPTS_OUT)
	$(PYTHON) scripts/check_slvt.py \
	  --level dwc_slice $(SLICE_RUN)/layout/final.v \
	  --level tracery_dwc $(TOP_RUN)/layout/final.v \
	  --report $(SCRIPTS_OUT)/slvt.rpt

# Utilization is judged at placement, as the specification counts it, and the
# channels on the top's routed database.
signoff-floorplan:
	@mkdir -p $(SCRIPTS_OUT)
	openroad -python -exit -no_splash scripts/check_floorplan_targets.py \
	  --slice $(SLICE_PLACED) --top $(or $(TOP_FINAL_CHECK),$(TOP_SIGNED_RESULTS)/6_final.odb) \
	  --report $(SCRIPTS_OUT)/floorplan_targets.rpt

# One sta session for each mode and corner, because a session holds one SDC
# and the views of one corner.
signoff-flat-sta:
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    STA_MODE=$$mode STA_CORNER=$$corner SIGNOFF_DIR=$(SIGNOFF_OUT) \
	    REPORT_FILE=$(SCRIPTS_OUT)/flat_sta_$${mode}_$$corner.rpt \
	      $(STA) scripts/flat_sta.tcl > $(SCRIPTS_OUT)/flat_sta_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E 'WNS|ERROR|: (PASS|FAIL)' $(SCRIPTS_OUT)/flat_sta_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

signoff-clocks:
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  STA_CORNER=$$corner CLOCK_LEVEL=$(CLOCK_LEVEL) SIGNOFF_DIR=$(SIGNOFF_OUT) \
	  REPORT_FILE=$(SCRIPTS_OUT)/clock_report_$$corner.rpt \
	    $(STA) scripts/clock_report.tcl > $(SCRIPTS_OUT)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -v '^Warning' $(SCRIPTS_OUT)/clock_report_$$corner.log; \
	done; \
	exit $$status

# Scan shift through every chain, and the four-state reset check, on the
# final netlists that sign-off judged
signoff-scan:
	$(MAKE) --no-print-directory scan-sim LEVEL=dwc_slice NETLIST=$(CURDIR)/$(SLICE_RUN)/layout/final.v
	$(MAKE) --no-print-directory scan-sim LEVEL=tracery_dwc NETLIST=$(CURDIR)/$(TOP_RUN)/layout/final.v \
	  SLICE_NETLIST=$(CURDIR)/$(SLICE_RUN)/layout/final.v

signoff-xcheck:
	$(MAKE) --no-print-directory reset-xcheck \
	  XCHECK_NETLIST="$(CURDIR)/$(TOP_RUN)/layout/final.v $(CURDIR)/$(SLICE_RUN)/layout/final.v"
