# ==============================================================================
# top_port_clock.mk  Port registers' clocks of the repaired top
# ==============================================================================

# The post-route repair once more, on the database of the first repair
# round, with the step of flow/eco/port_clock.tcl at its start. Each port
# register of clk more than 40 ps before the port registers' mean gets its
# clock through BUFx2 cells, one for each 25 ps it is early (a BUFx2 with
# one register load gives 25 ps at SS on the repair's estimate). Its
# database is the top as signed off, and the top's ECO starts from it.
#
# Its two further steps serve the project's clock report (flow/eco/
# port_clock.tcl gives the causes): registers of clk in the top that see it
# before 485 ps at SS get delay buffers in the same way, and a tree buffer
# standing more than 30 um outside its loads moves to them. The floor is
# 14 ps after the slices' earliest read registers (470.9 ps at SS), which
# the top cannot move.

ECO_PORT_ARGS = ECO_PORT_CLOCK=clk ECO_PORT_EARLY_PS=40 ECO_PORT_DELAY_PS=25 \
                ECO_PORT_DELAY_BUFFER=BUFx2_ASAP7_75t_R ECO_CLOCK_FLOOR_PS=485 \
                ECO_CLOCK_MOVE_UM=30

TOP_PORT_OUT     := $(ECO_ROOT)/build/tracery_dwc_port_clock
TOP_PORT_RESULTS  = $(TOP_PORT_OUT)/results/asap7/tracery_dwc/base
TOP_PORT_STAMPS   = $(TOP_PORT_OUT)/stamps
TOP_PORT_LOGS     = $(TOP_PORT_OUT)/stage_logs

TOP_PORT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_PORT_OUT) \
                TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_VIEWS) NUM_CORES=$(TOP_ECO_THREADS) \
                $(TOP_REPAIR_ARGS) $(ECO_PORT_ARGS)

TOP_PORT_INPUTS = $(ECO_MK_DIR)/top_port_clock.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                  $(TOP_MK_DIR)/tracery_dwc/late_stages.mk $(TOP_SDC) \
                  $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl $(TOP_COMMON)/set_rc.tcl \
                  $(TOP_REPAIR_STAMPS)/final $(ECO_DIR)/port_clock.tcl $(ECO_DIR)/eco.tcl \
                  $(ECO_DIR)/wire_type.tcl $(ECO_DIR)/wide_keepout.tcl $(ECO_DIR)/route_cleanup.tcl \
                  $(ECO_DIR)/extract.tcl $(ECO_DIR)/check_eco.py
TOP_PORT_FINAL_INPUTS = $(ECO_MK_DIR)/top_port_clock.mk $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) \
                        $(TOP_PORT_STAMPS)/repair $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl \
                        $(TOP_COMMON)/set_rc.tcl $(SLICE_STAMPS)/final

# The stage of eco.mk's eco_stage, with port_clock.tcl in place of eco.tcl
port_clock_stage = $(1) ECO_LABEL=before ECO_ODB=$(2)/6_final.odb \
                     RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_before run \
                   && $(1) ECO_START_ODB=$(2)/6_final.odb ECO_START_SDC=$(2)/6_final.sdc \
                     RUN_SCRIPT=$(ECO_DIR)/port_clock.tcl RUN_LOG_NAME_STEM=eco run \
                   && $(1) ECO_LABEL=after ECO_ODB=$(3)/6_1_fill.odb \
                     RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_after run \
                   && $(ECO_CHECK) --start $(2)/6_final.odb --eco $(3)/6_1_fill.odb \
                     --banned $(4)

# The top as signed off and handed over, and the start of the top's ECO
TOP_SIGNED_RESULTS = $(TOP_PORT_RESULTS)
TOP_SIGNED_STAMP   = $(TOP_PORT_STAMPS)/final

.PHONY: top-port-clock top-port-clock-final

top-port-clock: top-repair-final
	$(FLOW_COMMON)/run_stage.sh $(TOP_PORT_STAMPS)/repair $(TOP_PORT_LOGS)/repair.log \
	  "$(TOP_PORT_INPUTS)" '$(TOP_REPAIR_ARGS) $(ECO_PORT_ARGS)' \
	  "$(TOP_PORT_RESULTS)/6_1_fill.odb $(TOP_PORT_RESULTS)/6_1_fill.sdc $(TOP_PORT_RESULTS)/eco_summary.json" \
	  bash -c '$(call port_clock_stage,$(TOP_PORT_ORFS),$(TOP_REPAIR_RESULTS),$(TOP_PORT_RESULTS),$(TOP_REPAIR_BANNED))'

top-port-clock-final: top-port-clock
	$(FLOW_COMMON)/run_stage.sh $(TOP_PORT_STAMPS)/final $(TOP_PORT_LOGS)/final.log \
	  "$(TOP_PORT_FINAL_INPUTS)" '$(TOP_REPAIR_ARGS) $(ECO_PORT_ARGS)' \
	  "$(TOP_PORT_RESULTS)/6_final.odb $(TOP_PORT_RESULTS)/6_final.v $(TOP_PORT_RESULTS)/6_final.spef $(TOP_PORT_RESULTS)/6_final.sdc $(TOP_PORT_RESULTS)/6_final.gds" \
	  bash -c '$(TOP_PORT_ORFS) ADDITIONAL_GDS=$(TOP_SLICE_GDS) do-6_report do-gds \
	           && cp $(TOP_PORT_RESULTS)/6_1_fill.sdc $(TOP_PORT_RESULTS)/6_final.sdc'

top-eco: top-port-clock-final
signoff: top-port-clock-final
