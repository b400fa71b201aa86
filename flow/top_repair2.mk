# ==============================================================================
# top_repair2.mk  Second round of the top's post-route repair
# ==============================================================================

# Top repair run 5 routed clean, but its own extraction read setup -17.6 ps
# at SS on one endpoint (u_encoder/count_word[7], from the in_last port
# through two hold buffers and a chain of OR3x1 gates) and one pin over the
# slew limit (wire5283/A, 328.9 ps), both left by its route. The second round
# is the same script on the routed and repaired database: extraction,
# repair of slew, of setup by sizing and of hold, incremental route with
# every unchanged cell and clock wire held, fill, and the extraction after.
# Its database is the top as signed off, and the top's ECO starts from it.
# This file comes after eco.mk and only adds to it, so the first round's
# stages keep their inputs.

TOP_REPAIR2_OUT     := $(ECO_ROOT)/build/tracery_dwc_repair2
TOP_REPAIR2_RESULTS  = $(TOP_REPAIR2_OUT)/results/asap7/tracery_dwc/base
TOP_REPAIR2_STAMPS   = $(TOP_REPAIR2_OUT)/stamps
TOP_REPAIR2_LOGS     = $(TOP_REPAIR2_OUT)/stage_logs

TOP_REPAIR2_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_REPAIR2_OUT) \
                   TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_VIEWS) NUM_CORES=$(TOP_ECO_THREADS) \
                   $(TOP_REPAIR_ARGS)

TOP_REPAIR2_INPUTS = $(ECO_MK_DIR)/top_repair2.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                     $(TOP_MK_DIR)/tracery_dwc/late_stages.mk $(TOP_SDC) \
                     $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl $(TOP_COMMON)/set_rc.tcl \
                     $(TOP_REPAIR_STAMPS)/final $(ECO_DIR)/eco.tcl $(ECO_DIR)/wire_type.tcl \
                     $(ECO_DIR)/wide_keepout.tcl $(ECO_DIR)/route_cleanup.tcl $(ECO_DIR)/extract.tcl \
                     $(ECO_DIR)/check_eco.py
TOP_REPAIR2_FINAL_INPUTS = $(ECO_MK_DIR)/top_repair2.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                           $(TOP_REPAIR2_STAMPS)/repair $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl \
                           $(TOP_COMMON)/set_rc.tcl $(SLICE_STAMPS)/final

# The top as signed off and handed over, and the start of the top's ECO
TOP_SIGNED_RESULTS = $(TOP_REPAIR2_RESULTS)
TOP_SIGNED_STAMP   = $(TOP_REPAIR2_STAMPS)/final

.PHONY: top-repair2 top-repair2-final

top-repair2: top-repair-final
	$(FLOW_COMMON)/run_stage.sh $(TOP_REPAIR2_STAMPS)/repair $(TOP_REPAIR2_LOGS)/repair.log \
	  "$(TOP_REPAIR2_INPUTS)" '$(TOP_REPAIR_ARGS)' \
	  "$(TOP_REPAIR2_RESULTS)/6_1_fill.odb $(TOP_REPAIR2_RESULTS)/6_1_fill.sdc $(TOP_REPAIR2_RESULTS)/eco_summary.json" \
	  bash -c '$(call eco_stage,$(TOP_REPAIR2_ORFS),$(TOP_REPAIR_RESULTS),$(TOP_REPAIR2_RESULTS),$(TOP_REPAIR_BANNED))'

top-repair2-final: top-repair2
	$(FLOW_COMMON)/run_stage.sh $(TOP_REPAIR2_STAMPS)/final $(TOP_REPAIR2_LOGS)/final.log \
	  "$(TOP_REPAIR2_FINAL_INPUTS)" '$(TOP_REPAIR_ARGS)' \
	  "$(TOP_REPAIR2_RESULTS)/6_final.odb $(TOP_REPAIR2_RESULTS)/6_final.v $(TOP_REPAIR2_RESULTS)/6_final.spef $(TOP_REPAIR2_RESULTS)/6_final.sdc $(TOP_REPAIR2_RESULTS)/6_final.gds" \
	  bash -c '$(TOP_REPAIR2_ORFS) ADDITIONAL_GDS=$(TOP_SLICE_GDS) do-6_report do-gds \
	           && cp $(TOP_REPAIR2_RESULTS)/6_1_fill.sdc $(TOP_REPAIR2_RESULTS)/6_final.sdc'

top-eco: top-repair2-final
signoff: top-repair2-final
