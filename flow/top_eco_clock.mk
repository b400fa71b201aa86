# ==============================================================================
# top_eco_clock.mk  Kit-update ECO of the top, led by two clock steps
# ==============================================================================

# The top's kit-update ECO of flow/eco.mk (top-eco) left, on top ECO run 3,
# the clock slew at 60.3 ps at TT against 60, and the project's clock report
# would read the output stream's latest register 51.3 ps after its group's
# mean against 50. This stage is the same ECO on the frozen top, run by
# flow/eco/top_eco_clock.tcl: a step that moves each stream register farther
# than 40 ps from its group's mean at SS to the nearest leaf (within 60 um)
# whose registers see the clock within 15 ps of that mean, and a step that
# sizes up each clock buffer whose register clock pins see more than 62 ps
# of slew at SS, lead the repair of eco.tcl, with its extraction before and
# after and the banned-cell check. Its database is the top ECO that sign-off
# and the hand-off take; top-eco stays as it was, so that its runs can be
# built again. This file comes after top_port_clock.mk and only adds to it.

ECO_CLOCK_STEP_ARGS = ECO_STREAM_CLOCK=clk ECO_STREAM_FAR_PS=40 ECO_STREAM_WINDOW_PS=15 \
                      ECO_STREAM_REACH_UM=60 ECO_CLOCK_SLEW_SS_PS=62

TOP_ECO_CLOCK_OUT     := $(ECO_ROOT)/build/tracery_dwc_eco_clock
TOP_ECO_CLOCK_RESULTS  = $(TOP_ECO_CLOCK_OUT)/results/asap7/tracery_dwc/base
TOP_ECO_CLOCK_STAMPS   = $(TOP_ECO_CLOCK_OUT)/stamps
TOP_ECO_CLOCK_LOGS     = $(TOP_ECO_CLOCK_OUT)/stage_logs

TOP_ECO_CLOCK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ECO_CLOCK_OUT) \
                     TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_ECO_VIEWS) NUM_CORES=$(TOP_ECO_THREADS) \
                     LAYER_PARASITICS_FILE=$(ECO_DIR)/top_rc.tcl $(TOP_ECO_ARGS) $(ECO_CLOCK_STEP_ARGS)

TOP_ECO_CLOCK_INPUTS = $(ECO_MK_DIR)/top_eco_clock.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                       $(TOP_MK_DIR)/tracery_dwc/late_stages.mk $(TOP_SDC) \
                       $(TOP_MK_DIR)/tracery_dwc/grt_layers.tcl \
                       $(TOP_SIGNED_STAMP) $(TOP_ECO_STAMPS)/views $(KIT_UPDATE_FILES) \
                       $(ECO_DIR)/top_eco_clock.tcl $(ECO_DIR)/eco.tcl $(ECO_DIR)/wire_type.tcl \
                       $(ECO_DIR)/wide_keepout.tcl $(ECO_DIR)/route_cleanup.tcl $(ECO_DIR)/extract.tcl \
                       $(ECO_DIR)/top_rc.tcl $(ECO_DIR)/check_eco.py
TOP_ECO_CLOCK_FINAL_INPUTS = $(ECO_MK_DIR)/top_eco_clock.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                             $(TOP_ECO_CLOCK_STAMPS)/eco $(SLICE_ECO_STAMPS)/final $(KIT_UPDATE_FILES) \
                             $(ECO_DIR)/top_rc.tcl

# eco.mk's eco_stage, with top_eco_clock.tcl in place of eco.tcl
eco_clock_stage = $(1) ECO_LABEL=before ECO_ODB=$(2)/6_final.odb \
                    RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_before run \
                  && $(1) ECO_START_ODB=$(2)/6_final.odb ECO_START_SDC=$(2)/6_final.sdc \
                    RUN_SCRIPT=$(ECO_DIR)/top_eco_clock.tcl RUN_LOG_NAME_STEM=eco run \
                  && $(1) ECO_LABEL=after ECO_ODB=$(3)/6_1_fill.odb \
                    RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_after run \
                  && $(ECO_CHECK) --start $(2)/6_final.odb --eco $(3)/6_1_fill.odb \
                    --banned $(4)

# The top ECO as signed off and handed over
TOP_ECO_SIGNED_RESULTS = $(TOP_ECO_CLOCK_RESULTS)

.PHONY: top-eco-clock top-eco-clock-final

top-eco-clock: top-port-clock-final slice-eco-views kit-update
	$(FLOW_COMMON)/run_stage.sh $(TOP_ECO_CLOCK_STAMPS)/eco $(TOP_ECO_CLOCK_LOGS)/eco.log \
	  "$(TOP_ECO_CLOCK_INPUTS)" '$(TOP_ECO_ARGS) $(ECO_CLOCK_STEP_ARGS)' \
	  "$(TOP_ECO_CLOCK_RESULTS)/6_1_fill.odb $(TOP_ECO_CLOCK_RESULTS)/6_1_fill.sdc $(TOP_ECO_CLOCK_RESULTS)/eco_summary.json" \
	  bash -c '$(call eco_clock_stage,$(TOP_ECO_CLOCK_ORFS),$(TOP_SIGNED_RESULTS),$(TOP_ECO_CLOCK_RESULTS),$(KIT_UPDATE_DONT_USE))'

top-eco-clock-final: top-eco-clock
	$(FLOW_COMMON)/run_stage.sh $(TOP_ECO_CLOCK_STAMPS)/final $(TOP_ECO_CLOCK_LOGS)/final.log \
	  "$(TOP_ECO_CLOCK_FINAL_INPUTS)" '$(TOP_ECO_ARGS) $(ECO_CLOCK_STEP_ARGS)' \
	  "$(TOP_ECO_CLOCK_RESULTS)/6_final.odb $(TOP_ECO_CLOCK_RESULTS)/6_final.v $(TOP_ECO_CLOCK_RESULTS)/6_final.spef $(TOP_ECO_CLOCK_RESULTS)/6_final.sdc $(TOP_ECO_CLOCK_RESULTS)/6_final.gds" \
	  bash -c '$(TOP_ECO_CLOCK_ORFS) ADDITIONAL_GDS=$(SLICE_ECO_RESULTS)/6_final.gds do-6_report do-gds \
	           && cp $(TOP_ECO_CLOCK_RESULTS)/6_1_fill.sdc $(TOP_ECO_CLOCK_RESULTS)/6_final.sdc'

signoff-eco: top-eco-clock-final
