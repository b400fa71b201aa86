# ==============================================================================
# top_eco_round2.mk  Second round of the top's kit-update ECO
# ==============================================================================

# The first round (flow/top_eco_clock.mk) left, at sign-off, setup at
# -14.7 ps at SS into u_regfile/u_core_registers/answer_rdata[2] and one clock
# pin at 61.4 ps of slew at TT (u_input_reset/stage2, which its stream step
# had moved to a leaf whose far end it became), and the project's flat timing
# would read hold at -5.9 ps at FF on the input stream paths. This stage runs
# flow/eco/top_eco_round2.tcl on the first round's routed result: the first
# round's script again, with its last hold repair held to 14 ps in the top's
# view.
#
# The clock slew bound of this round is 68 ps at SS. On the first round the
# worst pin read 61.4 ps at TT for 72.9 ps at SS (a ratio of 0.842), so the
# TT limit of 60 ps lies at 71.3 ps at SS; 68 leaves 3.3 ps. The first
# round's bound of 62 ps also sized up the leaf of answer_rdata[2] (64.5 ps
# at SS before), whose earlier capture cost that path 14 ps of setup.

ECO_ROUND2_STEP_ARGS = ECO_STREAM_CLOCK=clk ECO_STREAM_FAR_PS=40 ECO_STREAM_WINDOW_PS=15 \
                       ECO_STREAM_REACH_UM=60 ECO_CLOCK_SLEW_SS_PS=68 ECO_FLAT_HOLD_MARGIN_PS=14

TOP_ECO_ROUND2_OUT     := $(ECO_ROOT)/build/tracery_dwc_eco_round2
TOP_ECO_ROUND2_RESULTS  = $(TOP_ECO_ROUND2_OUT)/results/asap7/tracery_dwc/base
TOP_ECO_ROUND2_STAMPS   = $(TOP_ECO_ROUND2_OUT)/stamps
TOP_ECO_ROUND2_LOGS     = $(TOP_ECO_ROUND2_OUT)/stage_logs

TOP_ECO_ROUND2_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                      DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ECO_ROUND2_OUT) \
                      TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_ECO_VIEWS) NUM_CORES=$(TOP_ECO_THREADS) \
                      LAYER_PARASITICS_FILE=$(ECO_DIR)/top_rc.tcl $(TOP_ECO_ARGS) $(ECO_ROUND2_STEP_ARGS)

TOP_ECO_ROUND2_INPUTS = $(ECO_MK_DIR)/top_eco_round2.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                        $(TOP_MK_DIR)/tracery_dwc/late_stages.mk $(TOP_SDC) \
                        $(TOP_MK_DIR)/tracery_dwc/grt_layers.tcl \
                        $(TOP_ECO_CLOCK_STAMPS)/final $(TOP_ECO_STAMPS)/views $(KIT_UPDATE_FILES) \
                        $(ECO_DIR)/top_eco_round2.tcl $(ECO_DIR)/top_eco_clock.tcl $(ECO_DIR)/eco.tcl \
                        $(ECO_DIR)/wire_type.tcl $(ECO_DIR)/wide_keepout.tcl $(ECO_DIR)/route_cleanup.tcl \
                        $(ECO_DIR)/extract.tcl $(ECO_DIR)/top_rc.tcl $(ECO_DIR)/check_eco.py
TOP_ECO_ROUND2_FINAL_INPUTS = $(ECO_MK_DIR)/top_eco_round2.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                              $(TOP_ECO_ROUND2_STAMPS)/eco $(SLICE_ECO_STAMPS)/final $(KIT_UPDATE_FILES) \
                              $(ECO_DIR)/top_rc.tcl

# eco.mk's eco_stage, with top_eco_round2.tcl in place of eco.tcl
eco_round2_stage = $(1) ECO_LABEL=before ECO_ODB=$(2)/6_final.odb \
                     RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_before run \
                   && $(1) ECO_START_ODB=$(2)/6_final.odb ECO_START_SDC=$(2)/6_final.sdc \
                     RUN_SCRIPT=$(ECO_DIR)/top_eco_round2.tcl RUN_LOG_NAME_STEM=eco run \
                   && $(1) ECO_LABEL=after ECO_ODB=$(3)/6_1_fill.odb \
                     RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_after run \
                   && $(ECO_CHECK) --start $(2)/6_final.odb --eco $(3)/6_1_fill.odb \
                     --banned $(4)

# Sign-off, the hand-off and the project's checks take this round's result.
TOP_ECO_SIGNED_RESULTS = $(TOP_ECO_ROUND2_RESULTS)

.PHONY: top-eco-round2 top-eco-round2-final

top-eco-round2: top-eco-clock-final
	$(FLOW_COMMON)/run_stage.sh $(TOP_ECO_ROUND2_STAMPS)/eco $(TOP_ECO_ROUND2_LOGS)/eco.log \
	  "$(TOP_ECO_ROUND2_INPUTS)" '$(TOP_ECO_ARGS) $(ECO_ROUND2_STEP_ARGS)' \
	  "$(TOP_ECO_ROUND2_RESULTS)/6_1_fill.odb $(TOP_ECO_ROUND2_RESULTS)/6_1_fill.sdc $(TOP_ECO_ROUND2_RESULTS)/eco_summary.json" \
	  bash -c '$(call eco_round2_stage,$(TOP_ECO_ROUND2_ORFS),$(TOP_ECO_CLOCK_RESULTS),$(TOP_ECO_ROUND2_RESULTS),$(KIT_UPDATE_DONT_USE))'

top-eco-round2-final: top-eco-round2
	$(FLOW_COMMON)/run_stage.sh $(TOP_ECO_ROUND2_STAMPS)/final $(TOP_ECO_ROUND2_LOGS)/final.log \
	  "$(TOP_ECO_ROUND2_FINAL_INPUTS)" '$(TOP_ECO_ARGS) $(ECO_ROUND2_STEP_ARGS)' \
	  "$(TOP_ECO_ROUND2_RESULTS)/6_final.odb $(TOP_ECO_ROUND2_RESULTS)/6_final.v $(TOP_ECO_ROUND2_RESULTS)/6_final.spef $(TOP_ECO_ROUND2_RESULTS)/6_final.sdc $(TOP_ECO_ROUND2_RESULTS)/6_final.gds" \
	  bash -c '$(TOP_ECO_ROUND2_ORFS) ADDITIONAL_GDS=$(SLICE_ECO_RESULTS)/6_final.gds do-6_report do-gds \
	           && cp $(TOP_ECO_ROUND2_RESULTS)/6_1_fill.sdc $(TOP_ECO_ROUND2_RESULTS)/6_final.sdc'

signoff-eco: top-eco-round2-final
