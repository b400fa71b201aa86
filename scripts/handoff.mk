# ==============================================================================
# handoff.mk  Views and reports handed to chip integration
# ==============================================================================

HANDOFF_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT   := $(abspath $(HANDOFF_MK_DIR)/..)
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3

# ------------------------------------------------------------------------------
# Configurations and their sources
# ------------------------------------------------------------------------------

HANDOFF_CONFIGS ?= slice-frozen top-frozen slice-eco top-eco

HANDOFF_OUT          ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK         ?= $(HANDOFF_ROOT)/build/handoff_work
HANDOFF_SIGNOFF      ?= $(HANDOFF_ROOT)/build/signoff
HANDOFF_THREADS      ?= 4
HANDOFF_WORST_POINTS ?= 20

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_RAILS   := VDD VSS

# Routed results, the slice's views and the sign-off run of each
# configuration. Each can be given on the command line, to hand off a saved
# copy.
HANDOFF_RESULTS_slice-frozen ?= $(HANDOFF_ROOT)/build/dwc_slice/results/asap7/dwc_slice/base
HANDOFF_RESULTS_top-frozen   ?= $(HANDOFF_ROOT)/build/tracery_dwc_port_clock/results/asap7/tracery_dwc/base
HANDOFF_RESULTS_slice-eco    ?= $(HANDOFF_ROOT)/build/dwc_slice_eco/results/asap7/dwc_slice/base
HANDOFF_RESULTS_top-eco      ?= $(HANDOFF_ROOT)/build/tracery_dwc_eco_round2/results/asap7/tracery_dwc/base

HANDOFF_VIEWS_frozen ?= $(HANDOFF_ROOT)/build/tracery_dwc/views
HANDOFF_VIEWS_eco    ?= $(HANDOFF_ROOT)/build/tracery_dwc_eco/views

HANDOFF_RUN_slice-frozen ?= $(HANDOFF_SIGNOFF)/dwc_slice
HANDOFF_RUN_top-frozen   ?= $(HANDOFF_SIGNOFF)/tracery_dwc
HANDOFF_RUN_slice-eco    ?= $(HANDOFF_SIGNOFF)/dwc_slice_eco
HANDOFF_RUN_top-eco      ?= $(HANDOFF_SIGNOFF)/tracery_dwc_eco

HANDOFF_DESIGN_slice := dwc_slice
HANDOFF_DESIGN_top   := tracery_dwc

# View name of each sign-off corner
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_TT := typical
HANDOFF_VIEW_FF := fast

# ------------------------------------------------------------------------------
# Files of one configuration, named by the target's stem
# ------------------------------------------------------------------------------

handoff_level   = $(firstword $(subst -, ,$*))
handoff_state   = $(lastword $(subst -, ,$*))
handoff_design  = $(HANDOFF_DESIGN_$(handoff_level))
handoff_results = $(HANDOFF_RESULTS_$*)
handoff_views   = $(HANDOFF_VIEWS_$(handoff_state))
handoff_run     = $(HANDOFF_RUN_$*)
handoff_sdc     = $(HANDOFF_ROOT)/constraints/$(handoff_design)
handoff_dest    = $(HANDOFF_OUT)/$(handoff_level)/$(handoff_state)
handoff_stage   = $(HANDOFF_WORK)/$*/stage

handoff_slice_libs = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_views)/dwc_slice_$(HANDOFF_VIEW_$(corner)).lib)

handoff_timing = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                   $(addprefix $(handoff_run)/timing/$(mode)/$(corner)/,setup.rpt hold.rpt effective.sdc)))

handoff_sources = $(addprefix $(handoff_results)/6_final.,gds v odb) \
                  $(handoff_sdc)_func.sdc $(handoff_sdc)_shift.sdc \
                  $(handoff_run)/report.json \
                  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_run)/parasitics/$(corner).spef) \
                  $(handoff_timing) \
                  $(foreach rail,$(HANDOFF_RAILS),$(handoff_run)/ir/$(rail).log $(handoff_run)/ir/$(rail).voltage.csv) \
                  $(handoff_slice_libs) \
                  $(if $(filter top,$(handoff_level)),$(handoff_run)/layout/final.odb,$(handoff_views)/dwc_slice.lef)

# Files whose digest the sign-off run must have recorded among its inputs.
# The slice's views are inputs of the top's run only.
handoff_judged = $(addprefix $(handoff_results)/6_final.,gds odb) \
                 $(if $(filter top,$(handoff_level)),$(handoff_slice_libs) $(handoff_views)/dwc_slice.lef)

# The slice's views are the ones that the top was built on. The top's own are
# written like them, one openroad session a corner.
handoff_copy_views = cp $(handoff_views)/dwc_slice.lef $(handoff_stage)/dwc_slice.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),&& cp $(handoff_views)/dwc_slice_$(HANDOFF_VIEW_$(corner)).lib \
                       $(handoff_stage)/dwc_slice_$(corner).lib)

HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/tracery_dwc/config.mk \
               NUM_CORES=$(HANDOFF_THREADS) RUN_SCRIPT=$(HANDOFF_MK_DIR)/handoff_views.tcl

handoff_write_views = for corner in $(HANDOFF_CORNERS); do \
                        $(HANDOFF_ORFS) WORK_HOME=$(HANDOFF_WORK)/$* SLICE_VIEWS=$(handoff_views) \
                          HANDOFF_ODB=$(handoff_run)/layout/final.odb \
                          HANDOFF_SPEF=$(handoff_run)/parasitics/$$corner.spef \
                          HANDOFF_SDC=$(handoff_sdc)_func.sdc HANDOFF_VIEWS=$(handoff_stage) \
                          VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
                      done

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

HANDOFF_TARGETS := $(addprefix handoff-,slice-frozen top-frozen slice-eco top-eco)

.PHONY: handoff $(HANDOFF_TARGETS)

handoff: $(addprefix handoff-,$(HANDOFF_CONFIGS))
	$(if $(strip $(HANDOFF_CONFIGS)),,$(error HANDOFF_CONFIGS names no configuration))
	cd $(HANDOFF_OUT) && find . -type f ! -name 'MANIFEST.txt*' -printf '%P\n' | LC_ALL=C sort \
	  | xargs -r -d '\n' sha256sum > MANIFEST.txt.new
	mv $(HANDOFF_OUT)/MANIFEST.txt.new $(HANDOFF_OUT)/MANIFEST.txt
	@echo "handoff: $$(wc -l < $(HANDOFF_OUT)/MANIFEST.txt) files listed in $(HANDOFF_OUT)/MANIFEST.txt"

# A configuration is gathered in its work folder and moved into place only
# when complete, so a failed run leaves nothing half written in the hand-off.
$(HANDOFF_TARGETS): handoff-%:
	@missing=0; \
	for file in $(handoff_sources); do \
	  if [ ! -f $$file ]; then echo "handoff-$*: missing $$file" >&2; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff-$*: sources are missing, nothing handed off" >&2; exit 1; fi
	@for file in $(handoff_judged); do \
	  digest=$$(sha256sum < $$file | cut -d' ' -f1); \
	  if ! grep -q "\"$$digest\"" $(handoff_run)/report.json; then \
	    echo "handoff-$*: $$file is not the file that $(handoff_run) judged" >&2; exit 1; \
	  fi; \
	done
	@echo "handoff-$*: sign-off verdict $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(handoff_run)/report.json)"
	rm -rf $(handoff_stage)
	mkdir -p $(handoff_stage)/reports/timing $(handoff_stage)/reports/ir

# Layout, netlist and constraints
	cp $(handoff_results)/6_final.gds $(handoff_stage)/$(handoff_design).gds
	cp $(handoff_results)/6_final.v $(handoff_stage)/$(handoff_design).v
	cp $(handoff_sdc)_func.sdc $(handoff_sdc)_shift.sdc $(handoff_stage)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(handoff_run)/parasitics/$$corner.spef $(handoff_stage)/$(handoff_design)_$$corner.spef || exit 1; \
	done

# Abstract and timing views
	$(if $(filter top,$(handoff_level)),$(handoff_write_views),$(handoff_copy_views))
	@for file in $(handoff_design).lef $(foreach corner,$(HANDOFF_CORNERS),$(handoff_design)_$(corner).lib); do \
	  if [ ! -s $(handoff_stage)/$$file ]; then echo "handoff-$*: $$file was not written" >&2; exit 1; fi; \
	done

# Sign-off reports
	cp $(handoff_run)/report.json $(handoff_stage)/reports/signoff.json
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    from=$(handoff_run)/timing/$$mode/$$corner; \
	    to=$(handoff_stage)/reports/timing/$${mode}_$$corner; \
	    cp $$from/setup.rpt $${to}_setup.rpt && cp $$from/hold.rpt $${to}_hold.rpt \
	      && cp $$from/effective.sdc $$to.sdc || exit 1; \
	  done; \
	done

# IR drop of each rail and the worst nodes of its voltage map
	for rail in $(HANDOFF_RAILS); do \
	  log=$(handoff_run)/ir/$$rail.log; \
	  map=$(handoff_run)/ir/$$rail.voltage.csv; \
	  supply=$$(sed -n 's/^Supply voltage *: *\([^ ]*\) V$$/\1/p' $$log); \
	  if [ -z "$$supply" ]; then echo "handoff-$*: no supply voltage in $$log" >&2; exit 1; fi; \
	  if [ "$$(head -n 1 $$map)" != "Instance,Terminal,Layer,X location,Y location,Voltage" ]; then \
	    echo "handoff-$*: unexpected columns in $$map" >&2; exit 1; \
	  fi; \
	  cp $$log $(handoff_stage)/reports/ir/$$rail.rpt; \
	  worst=$(handoff_stage)/reports/ir/$${rail}_worst.csv; \
	  echo "Drop (mV),Instance,Terminal,Layer,X location,Y location,Voltage" > $$worst; \
	  awk -F, -v supply=$$supply 'NR > 1 { drop = $$6 > supply ? $$6 - supply : supply - $$6; printf "%.3f,%s\n", 1000 * drop, $$0 }' $$map \
	    | sort -t, -k1,1 -g -r | head -n $(HANDOFF_WORST_POINTS) >> $$worst; \
	  if [ $$(wc -l < $$worst) -le 1 ]; then echo "handoff-$*: $$map has no nodes" >&2; exit 1; fi; \
	done

	rm -rf $(handoff_dest)
	mkdir -p $(dir $(handoff_dest))
	mv $(handoff_stage) $(handoff_dest)
	@echo "handoff-$*: written to $(handoff_dest)"
