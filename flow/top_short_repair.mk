# ==============================================================================
# top_short_repair.mk  Shorts of the top after its port-clock stage
# ==============================================================================

# Sign-off of top port-clock run 2 failed its layout trace on one short on
# M2, between a clock wire that the stage's route held fixed and the output
# of a hold buffer placed under it; the stage's router had reported none.
# This stage is the post-route repair once more on that routed database,
# led by the step of flow/eco/short_repair.tcl: the router's rule check over
# the whole die (flow/eco/short_check.tcl, in a session of its own), and
# each cell that drives a signal net at a short placed two rows higher for
# the legalizer and the repair's route; after the repair the check runs
# again and must find no short. Its database is the
# top as signed off, and the top's ECO starts from it. This file comes
# after top_port_clock.mk and only adds to it, so the earlier stages keep
# their inputs.

TOP_SHORT_ARGS = $(TOP_REPAIR_ARGS) SHORT_SHIFT_ROWS=2

TOP_SHORT_OUT     := $(ECO_ROOT)/build/tracery_dwc_short_repair
TOP_SHORT_RESULTS  = $(TOP_SHORT_OUT)/results/asap7/tracery_dwc/base
TOP_SHORT_STAMPS   = $(TOP_SHORT_OUT)/stamps
TOP_SHORT_LOGS     = $(TOP_SHORT_OUT)/stage_logs

TOP_SHORT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_SHORT_OUT) \
                 TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_VIEWS) NUM_CORES=$(TOP_ECO_THREADS) \
                 $(TOP_SHORT_ARGS)

TOP_SHORT_INPUTS = $(ECO_MK_DIR)/top_short_repair.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                   $(TOP_MK_DIR)/tracery_dwc/late_stages.mk $(TOP_SDC) \
                   $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl $(TOP_COMMON)/set_rc.tcl \
                   $(TOP_PORT_STAMPS)/final $(ECO_DIR)/short_repair.tcl $(ECO_DIR)/short_check.tcl $(ECO_DIR)/eco.tcl \
                   $(ECO_DIR)/wire_type.tcl $(ECO_DIR)/wide_keepout.tcl $(ECO_DIR)/route_cleanup.tcl \
                   $(ECO_DIR)/extract.tcl $(ECO_DIR)/check_eco.py
TOP_SHORT_FINAL_INPUTS = $(ECO_MK_DIR)/top_short_repair.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                         $(TOP_SHORT_STAMPS)/repair $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl \
                         $(TOP_COMMON)/set_rc.tcl $(SLICE_STAMPS)/final

# The top as signed off and handed over, and the start of the top's ECO
TOP_SIGNED_RESULTS = $(TOP_SHORT_RESULTS)
TOP_SIGNED_STAMP   = $(TOP_SHORT_STAMPS)/final

# The stage of eco.mk's eco_stage, with short_repair.tcl in place of eco.tcl
short_stage = $(1) ECO_LABEL=before ECO_ODB=$(2)/6_final.odb \
                RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_before run \
              && $(1) SHORT_CHECK_LABEL=before SHORT_CHECK_ODB=$(2)/6_final.odb \
                RUN_SCRIPT=$(ECO_DIR)/short_check.tcl RUN_LOG_NAME_STEM=short_check_before run \
              && $(1) ECO_START_ODB=$(2)/6_final.odb ECO_START_SDC=$(2)/6_final.sdc \
                RUN_SCRIPT=$(ECO_DIR)/short_repair.tcl RUN_LOG_NAME_STEM=eco run \
              && $(1) ECO_LABEL=after ECO_ODB=$(3)/6_1_fill.odb \
                RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_after run \
              && $(1) SHORT_CHECK_LABEL=after SHORT_CHECK_ODB=$(3)/6_1_fill.odb SHORT_CHECK_FAIL=1 \
                RUN_SCRIPT=$(ECO_DIR)/short_check.tcl RUN_LOG_NAME_STEM=short_check_after run \
              && $(ECO_CHECK) --start $(2)/6_final.odb --eco $(3)/6_1_fill.odb \
                --banned $(4)

.PHONY: top-short-repair top-short-repair-final

top-short-repair: top-port-clock-final
	$(FLOW_COMMON)/run_stage.sh $(TOP_SHORT_STAMPS)/repair $(TOP_SHORT_LOGS)/repair.log \
	  "$(TOP_SHORT_INPUTS)" '$(TOP_SHORT_ARGS)' \
	  "$(TOP_SHORT_RESULTS)/6_1_fill.odb $(TOP_SHORT_RESULTS)/6_1_fill.sdc $(TOP_SHORT_RESULTS)/eco_summary.json" \
	  bash -c '$(call short_stage,$(TOP_SHORT_ORFS),$(TOP_PORT_RESULTS),$(TOP_SHORT_RESULTS),$(TOP_REPAIR_BANNED))'

top-short-repair-final: top-short-repair
	$(FLOW_COMMON)/run_stage.sh $(TOP_SHORT_STAMPS)/final $(TOP_SHORT_LOGS)/final.log \
	  "$(TOP_SHORT_FINAL_INPUTS)" '$(TOP_SHORT_ARGS)' \
	  "$(TOP_SHORT_RESULTS)/6_final.odb $(TOP_SHORT_RESULTS)/6_final.v $(TOP_SHORT_RESULTS)/6_final.spef $(TOP_SHORT_RESULTS)/6_final.sdc $(TOP_SHORT_RESULTS)/6_final.gds" \
	  bash -c '$(TOP_SHORT_ORFS) ADDITIONAL_GDS=$(TOP_SLICE_GDS) do-6_report do-gds \
	           && cp $(TOP_SHORT_RESULTS)/6_1_fill.sdc $(TOP_SHORT_RESULTS)/6_final.sdc'

top-eco: top-short-repair-final
signoff: top-short-repair-final
