# ==============================================================================
# top_eco_short_repair.mk  Shorts of the top's kit-update ECO
# ==============================================================================

# Sign-off of the ECO's second round (top ECO round 2 run 1) passed timing,
# clocks, slew and IR and failed its layout trace on two shorts on M2, each
# between a clock wire that the round's route held fixed and the output of
# one of its 190 hold buffers, as on the frozen top after its port-clock
# stage. This stage is the frozen top's short repair (flow/eco/short_repair.tcl
# with its rule checks in sessions of their own, flow/eco/short_check.tcl)
# on the second round's routed database, under the updated kit, through
# flow/eco/eco_short_repair.tcl, which keeps the names of what the repair
# adds free of the earlier rounds'. Its database is the top ECO as signed
# off.

TOP_ECO_SHORT_ARGS = $(TOP_ECO_ARGS) SHORT_SHIFT_ROWS=2

TOP_ECO_SHORT_OUT     := $(ECO_ROOT)/build/tracery_dwc_eco_short_repair
TOP_ECO_SHORT_RESULTS  = $(TOP_ECO_SHORT_OUT)/results/asap7/tracery_dwc/base
TOP_ECO_SHORT_STAMPS   = $(TOP_ECO_SHORT_OUT)/stamps
TOP_ECO_SHORT_LOGS     = $(TOP_ECO_SHORT_OUT)/stage_logs

TOP_ECO_SHORT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ECO_SHORT_OUT) \
                     TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_ECO_VIEWS) NUM_CORES=$(TOP_ECO_THREADS) \
                     LAYER_PARASITICS_FILE=$(ECO_DIR)/top_rc.tcl $(TOP_ECO_SHORT_ARGS)

TOP_ECO_SHORT_INPUTS = $(ECO_MK_DIR)/top_eco_short_repair.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                       $(TOP_MK_DIR)/tracery_dwc/late_stages.mk $(TOP_SDC) \
                       $(TOP_MK_DIR)/tracery_dwc/grt_layers.tcl \
                       $(TOP_ECO_ROUND2_STAMPS)/final $(TOP_ECO_STAMPS)/views $(KIT_UPDATE_FILES) \
                       $(ECO_DIR)/eco_short_repair.tcl $(ECO_DIR)/free_names.tcl \
                       $(ECO_DIR)/short_repair.tcl $(ECO_DIR)/short_check.tcl $(ECO_DIR)/eco.tcl \
                       $(ECO_DIR)/wire_type.tcl $(ECO_DIR)/wide_keepout.tcl $(ECO_DIR)/route_cleanup.tcl \
                       $(ECO_DIR)/extract.tcl $(ECO_DIR)/top_rc.tcl $(ECO_DIR)/check_eco.py
TOP_ECO_SHORT_FINAL_INPUTS = $(ECO_MK_DIR)/top_eco_short_repair.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                             $(TOP_ECO_SHORT_STAMPS)/repair $(SLICE_ECO_STAMPS)/final $(KIT_UPDATE_FILES) \
                             $(ECO_DIR)/top_rc.tcl

eco_short_stage = $(1) ECO_LABEL=before ECO_ODB=$(2)/6_final.odb \
                    RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_before run \
                  && $(1) SHORT_CHECK_LABEL=before SHORT_CHECK_ODB=$(2)/6_final.odb \
                    RUN_SCRIPT=$(ECO_DIR)/short_check.tcl RUN_LOG_NAME_STEM=short_check_before run \
                  && $(1) ECO_START_ODB=$(2)/6_final.odb ECO_START_SDC=$(2)/6_final.sdc \
                    RUN_SCRIPT=$(ECO_DIR)/eco_short_repair.tcl RUN_LOG_NAME_STEM=eco run \
                  && $(1) ECO_LABEL=after ECO_ODB=$(3)/6_1_fill.odb \
                    RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_after run \
                  && $(1) SHORT_CHECK_LABEL=after SHORT_CHECK_ODB=$(3)/6_1_fill.odb SHORT_CHECK_FAIL=1 \
                    RUN_SCRIPT=$(ECO_DIR)/short_check.tcl RUN_LOG_NAME_STEM=short_check_after run \
                  && $(ECO_CHECK) --start $(2)/6_final.odb --eco $(3)/6_1_fill.odb \
                    --banned $(4)

# Sign-off, the hand-off and the project's checks take this stage's result.
TOP_ECO_SIGNED_RESULTS = $(TOP_ECO_SHORT_RESULTS)

.PHONY: top-eco-short-repair top-eco-short-repair-final

top-eco-short-repair: top-eco-round2-final
	$(FLOW_COMMON)/run_stage.sh $(TOP_ECO_SHORT_STAMPS)/repair $(TOP_ECO_SHORT_LOGS)/repair.log \
	  "$(TOP_ECO_SHORT_INPUTS)" '$(TOP_ECO_SHORT_ARGS)' \
	  "$(TOP_ECO_SHORT_RESULTS)/6_1_fill.odb $(TOP_ECO_SHORT_RESULTS)/6_1_fill.sdc $(TOP_ECO_SHORT_RESULTS)/eco_summary.json" \
	  bash -c '$(call eco_short_stage,$(TOP_ECO_SHORT_ORFS),$(TOP_ECO_ROUND2_RESULTS),$(TOP_ECO_SHORT_RESULTS),$(KIT_UPDATE_DONT_USE))'

top-eco-short-repair-final: top-eco-short-repair
	$(FLOW_COMMON)/run_stage.sh $(TOP_ECO_SHORT_STAMPS)/final $(TOP_ECO_SHORT_LOGS)/final.log \
	  "$(TOP_ECO_SHORT_FINAL_INPUTS)" '$(TOP_ECO_SHORT_ARGS)' \
	  "$(TOP_ECO_SHORT_RESULTS)/6_final.odb $(TOP_ECO_SHORT_RESULTS)/6_final.v $(TOP_ECO_SHORT_RESULTS)/6_final.spef $(TOP_ECO_SHORT_RESULTS)/6_final.sdc $(TOP_ECO_SHORT_RESULTS)/6_final.gds" \
	  bash -c '$(TOP_ECO_SHORT_ORFS) ADDITIONAL_GDS=$(SLICE_ECO_RESULTS)/6_final.gds do-6_report do-gds \
	           && cp $(TOP_ECO_SHORT_RESULTS)/6_1_fill.sdc $(TOP_ECO_SHORT_RESULTS)/6_final.sdc'

signoff-eco: top-eco-short-repair-final
