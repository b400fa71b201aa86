# ==============================================================================
# eco.mk  Kit-update ECO of the slice and the top
# ==============================================================================

ECO_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT   := $(abspath $(ECO_MK_DIR)/..)
ECO_DIR    := $(ECO_MK_DIR)/eco
FLOW_HOME  ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Updated kit and ECO settings
# ------------------------------------------------------------------------------

KIT_UPDATE_FILES = $(KIT_UPDATE_DONT_USE) $(KIT_UPDATE_SET_RC) $(KIT_UPDATE_RULES)

ECO_THREADS ?= 8
TOP_ECO_THREADS ?= 12

# Read when a stage runs, after the kit update has written the list.
ECO_DONT_USE = $(DONT_USE_PLACE) $(shell cat $(KIT_UPDATE_DONT_USE) 2>/dev/null)

# Repair works on parasitics extracted with sign-off's rules, so it needs
# less margin than the flow, which repairs on estimates. Nets that repair
# touches are estimated again from the incremental global routes, which hold
# no route for a net that only its detailed wires carry, so repair reads them
# too light: in slice ECO run 2, at a 25 ps margin, it saw +20.6 ps where the
# routed result gave -2.1. A larger margin therefore buys little, and a path
# that a memory launches gets its clock gate fed from higher in the tree
# instead (eco.tcl). Both levels keep 6 ps of hold, as flat timing of the
# hierarchy reads 4 to 6 ps less.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 6

# A register whose captured path still misses gets its clock through one
# buffer, about 20 ps at SS (eco.tcl).
ECO_CLOCK_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_CLOCK_DELAY_PS     ?= 20

# A load farther from its tie cell than this gets a tie of its own (eco.tcl).
ECO_TIE_REACH_UM ?= 20

ECO_KIT_ARGS = DONT_USE_CELLS="$(ECO_DONT_USE)" HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
               SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ECO_TIE_REACH_UM=$(ECO_TIE_REACH_UM) \
               ECO_CLOCK_DELAY_BUFFER=$(ECO_CLOCK_DELAY_BUFFER) ECO_CLOCK_DELAY_PS=$(ECO_CLOCK_DELAY_PS) \
               RCX_RULES=$(KIT_UPDATE_RULES) KIT_UPDATE_SET_RC=$(KIT_UPDATE_SET_RC)
# The resizer reads less slew at some of the top's drivers than timing does:
# on top run 8 with its extracted wires, repair at no margin left the scan
# inputs' port buffers (scan_in_block_buffer_31 and four more, 323 to 352 ps
# against 320) and g_link[3].u_link/_265_ (346 ps) as they were, though
# timing in the same session listed them. At a 20% margin it took all six
# to 224 to 267 ps (30 cells resized, 46 buffers). The slice has no such
# miss and keeps the flow's margin.
TOP_SLEW_MARGIN ?= 20

# At that margin the repair's own BUFx2 buffers on long data wires came out
# at 0.35 to 0.40 ns once routed in top repair run 2 (wire10748, wire10751,
# and wire10745 ahead of wire5339), since it reads a new net on the
# incremental global routes. Its electrical step on the top uses buffers from
# BUFx4 up; hold repair keeps every buffer.
TOP_REPAIR_DONT_USE ?= BUFx2_ASAP7_* BUFx3_ASAP7_*

# Passes of each detailed route on the top's database. Top repair run 4 came
# to its last mark in its 7th pass and held it to its 49th, and top run 10 to
# its last two in its 9th, held past its 29th. Thirty passes leave three times
# the passes those routes needed, and the reroute of the marked nets follows.
TOP_ROUTE_PASSES ?= 30

# Repair and extraction time each level with the constraints that sign-off
# reads, not with the SDC that the flow wrote.
SLICE_ECO_ARGS = $(ECO_KIT_ARGS) ECO_SDC_FILE=$(SLICE_SDC)
TOP_ECO_ARGS   = $(ECO_KIT_ARGS) ECO_SDC_FILE=$(TOP_SDC) SLEW_MARGIN=$(TOP_SLEW_MARGIN) \
                 ECO_REPAIR_DONT_USE="$(TOP_REPAIR_DONT_USE)" \
                 DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES)

ECO_CHECK = openroad -python -exit -no_splash $(ECO_DIR)/check_eco.py

# Extraction of the frozen database, repair and routing, extraction of the
# result, then the check of macros and banned cells. Each extraction has a
# session of its own, because the router misreads wires that OpenRCX has
# reordered. Arguments: ORFS command, frozen results, ECO results, list of
# banned cells.
eco_stage = $(1) ECO_LABEL=before ECO_ODB=$(2)/6_final.odb \
              RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_before run \
            && $(1) ECO_START_ODB=$(2)/6_final.odb ECO_START_SDC=$(2)/6_final.sdc \
              RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco run \
            && $(1) ECO_LABEL=after ECO_ODB=$(3)/6_1_fill.odb \
              RUN_SCRIPT=$(ECO_DIR)/extract.tcl RUN_LOG_NAME_STEM=eco_after run \
            && $(ECO_CHECK) --start $(2)/6_final.odb --eco $(3)/6_1_fill.odb \
              --banned $(4)

# ------------------------------------------------------------------------------
# Post-route repair of the top, with the installed kit
# ------------------------------------------------------------------------------

# Top run 8 left 18 pins over the slew limit that only the routed wires show
# (a tie cell shared by four links, and the scan inputs' port buffers, whose
# case analysis hides them from the flow's repair after global routing), and
# hold at the stream inputs +2.4 ps at FF, which flat timing of the hierarchy
# reads 6 ps lower, since its mean clock arrival counts the slices'
# registers. The routed top is repaired as the kit-update ECO repairs a level,
# on its own extracted parasitics and with the kit as installed, and no clock
# is delayed. The hold margin covers the flat reading and 6 ps besides.
TOP_REPAIR_HOLD_MARGIN ?= 12

TOP_REPAIR_OUT     := $(ECO_ROOT)/build/tracery_dwc_repair
TOP_REPAIR_RESULTS  = $(TOP_REPAIR_OUT)/results/asap7/tracery_dwc/base
TOP_REPAIR_STAMPS   = $(TOP_REPAIR_OUT)/stamps
TOP_REPAIR_LOGS     = $(TOP_REPAIR_OUT)/stage_logs
TOP_REPAIR_BANNED   = $(TOP_REPAIR_OUT)/dont_use.txt

TOP_REPAIR_ARGS = DONT_USE_CELLS="$(DONT_USE_PLACE)" HOLD_SLACK_MARGIN=$(TOP_REPAIR_HOLD_MARGIN) \
                  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ECO_TIE_REACH_UM=$(ECO_TIE_REACH_UM) \
                  ECO_CLOCK_DELAY_BUFFER= ECO_CLOCK_DELAY_PS=0 ECO_SDC_FILE=$(TOP_SDC) \
                  SLEW_MARGIN=$(TOP_SLEW_MARGIN) ECO_REPAIR_DONT_USE="$(TOP_REPAIR_DONT_USE)" \
                  DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES)
TOP_REPAIR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_REPAIR_OUT) \
                  TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_VIEWS) NUM_CORES=$(TOP_ECO_THREADS) \
                  $(TOP_REPAIR_ARGS)

TOP_REPAIR_INPUTS = $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) $(TOP_MK_DIR)/tracery_dwc/late_stages.mk $(TOP_SDC) \
                    $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl $(TOP_COMMON)/set_rc.tcl \
                    $(TOP_STAMPS)/final $(ECO_DIR)/eco.tcl $(ECO_DIR)/wire_type.tcl $(ECO_DIR)/wide_keepout.tcl $(ECO_DIR)/route_cleanup.tcl $(ECO_DIR)/extract.tcl $(ECO_DIR)/check_eco.py
TOP_REPAIR_FINAL_INPUTS = $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) $(TOP_REPAIR_STAMPS)/repair \
                          $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl $(TOP_COMMON)/set_rc.tcl $(SLICE_STAMPS)/final

# The top as signed off and handed over: the repaired database.
TOP_SIGNED_RESULTS = $(TOP_REPAIR_RESULTS)
TOP_SIGNED_STAMP   = $(TOP_REPAIR_STAMPS)/final

# ------------------------------------------------------------------------------
# Slice locations
# ------------------------------------------------------------------------------

SLICE_ECO_OUT     := $(ECO_ROOT)/build/dwc_slice_eco
SLICE_ECO_RESULTS  = $(SLICE_ECO_OUT)/results/asap7/dwc_slice/base
SLICE_ECO_STAMPS   = $(SLICE_ECO_OUT)/stamps
SLICE_ECO_LOGS     = $(SLICE_ECO_OUT)/stage_logs

SLICE_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_ECO_OUT) \
                 SLICE_SDC=$(SLICE_SDC) NUM_CORES=$(ECO_THREADS) \
                 LAYER_PARASITICS_FILE=$(ECO_DIR)/slice_rc.tcl $(SLICE_ECO_ARGS)

SLICE_ECO_INPUTS = $(ECO_MK_DIR)/eco.mk $(SLICE_CONFIG) $(FLOW_MK_DIR)/dwc_slice/late_stages.mk $(SLICE_SDC) \
                   $(SLICE_STAMPS)/final $(KIT_UPDATE_FILES) \
                   $(ECO_DIR)/eco.tcl $(ECO_DIR)/wire_type.tcl $(ECO_DIR)/wide_keepout.tcl $(ECO_DIR)/route_cleanup.tcl $(ECO_DIR)/extract.tcl $(ECO_DIR)/slice_rc.tcl $(ECO_DIR)/check_eco.py
SLICE_ECO_FINAL_INPUTS = $(ECO_MK_DIR)/eco.mk $(SLICE_CONFIG) $(SLICE_ECO_STAMPS)/eco \
                         $(KIT_UPDATE_FILES) $(ECO_DIR)/slice_rc.tcl

# ------------------------------------------------------------------------------
# Top locations
# ------------------------------------------------------------------------------

TOP_ECO_OUT     := $(ECO_ROOT)/build/tracery_dwc_eco
TOP_ECO_RESULTS  = $(TOP_ECO_OUT)/results/asap7/tracery_dwc/base
TOP_ECO_STAMPS   = $(TOP_ECO_OUT)/stamps
TOP_ECO_LOGS     = $(TOP_ECO_OUT)/stage_logs
TOP_ECO_VIEWS    = $(TOP_ECO_OUT)/views

# The top is timed on the ECO slice's views and merged with its GDS.
TOP_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ECO_OUT) \
               TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_ECO_VIEWS) NUM_CORES=$(TOP_ECO_THREADS) \
               LAYER_PARASITICS_FILE=$(ECO_DIR)/top_rc.tcl $(TOP_ECO_ARGS)

TOP_ECO_VIEW_INPUTS = $(ECO_MK_DIR)/eco.mk $(SLICE_ECO_STAMPS)/final $(TOP_SLICE_SDC) \
                      $(TOP_MK_DIR)/tracery_dwc/slice_views.tcl
TOP_ECO_INPUTS = $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) $(TOP_MK_DIR)/tracery_dwc/late_stages.mk $(TOP_SDC) \
                 $(TOP_MK_DIR)/tracery_dwc/grt_layers.tcl \
                 $(TOP_SIGNED_STAMP) $(TOP_ECO_STAMPS)/views $(KIT_UPDATE_FILES) \
                 $(ECO_DIR)/eco.tcl $(ECO_DIR)/wire_type.tcl $(ECO_DIR)/wide_keepout.tcl $(ECO_DIR)/route_cleanup.tcl $(ECO_DIR)/extract.tcl $(ECO_DIR)/top_rc.tcl $(ECO_DIR)/check_eco.py
TOP_ECO_FINAL_INPUTS = $(ECO_MK_DIR)/eco.mk $(TOP_CONFIG) $(TOP_ECO_STAMPS)/eco \
                       $(SLICE_ECO_STAMPS)/final $(KIT_UPDATE_FILES) $(ECO_DIR)/top_rc.tcl

# ------------------------------------------------------------------------------
# Slice stages
# ------------------------------------------------------------------------------

.PHONY: eco-wire-test

# The encoding that holds clock wires fixed through the ECO's routing, on
# wires of known content, and its comparison on bad encodings
eco-wire-test:
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit $(ECO_ROOT)/tests/wire_type_test.tcl

.PHONY: slice-eco slice-eco-final slice-eco-views

# Repair of the frozen routed slice, written as its fill stage.
slice-eco: slice-final kit-update
	$(FLOW_COMMON)/run_stage.sh $(SLICE_ECO_STAMPS)/eco $(SLICE_ECO_LOGS)/eco.log \
	  "$(SLICE_ECO_INPUTS)" '$(SLICE_ECO_ARGS)' \
	  "$(SLICE_ECO_RESULTS)/6_1_fill.odb $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/eco_summary.json" \
	  bash -c '$(call eco_stage,$(SLICE_ECO_ORFS),$(SLICE_RESULTS),$(SLICE_ECO_RESULTS),$(KIT_UPDATE_DONT_USE))'

# The flow's report and GDS steps, with the updated rules
slice-eco-final: slice-eco
	$(FLOW_COMMON)/run_stage.sh $(SLICE_ECO_STAMPS)/final $(SLICE_ECO_LOGS)/final.log \
	  "$(SLICE_ECO_FINAL_INPUTS)" '$(SLICE_ECO_ARGS)' \
	  "$(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_ECO_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_final.gds" \
	  bash -c '$(SLICE_ECO_ORFS) do-6_report do-gds \
	           && cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc'

# Abstract and timing views of the ECO slice for the top, one corner a session
slice-eco-views: slice-eco-final
	$(FLOW_COMMON)/run_stage.sh $(TOP_ECO_STAMPS)/views $(TOP_ECO_LOGS)/views.log \
	  "$(TOP_ECO_VIEW_INPUTS)" "" \
	  "$(TOP_ECO_VIEWS)/dwc_slice.lef $(TOP_ECO_VIEWS)/dwc_slice_slow.lib $(TOP_ECO_VIEWS)/dwc_slice_fast.lib $(TOP_ECO_VIEWS)/dwc_slice_typical.lib" \
	  bash -c 'for corner in slow fast typical; do \
	             $(TOP_ECO_ORFS) SLICE_ODB=$(SLICE_ECO_RESULTS)/6_final.odb \
	               SLICE_SPEF=$(SLICE_ECO_RESULTS)/6_final.spef SLICE_SDC=$(TOP_SLICE_SDC) \
	               VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=slice_views_$$corner \
	               RUN_SCRIPT=$(TOP_MK_DIR)/tracery_dwc/slice_views.tcl run || exit 1; \
	           done'

# ------------------------------------------------------------------------------
# Top stages
# ------------------------------------------------------------------------------

.PHONY: top-repair top-repair-final top-eco top-eco-final

# Repair of the routed top, written as its fill stage. Its banned cells are
# the flow's own, less the fill cells that the flow places itself:
# '*xp*_ASAP7*' would match FILLERxp5, the only cell beginning with F that
# it covers.
TOP_REPAIR_BANNED_CELLS = $(patsubst *xp*_ASAP7*,[!F]*xp*_ASAP7*,$(DONT_USE_PLACE))

top-repair: top-final
	mkdir -p $(TOP_REPAIR_OUT) && printf '%s\n' $(foreach cell,$(TOP_REPAIR_BANNED_CELLS),'$(cell)') > $(TOP_REPAIR_BANNED)
	$(FLOW_COMMON)/run_stage.sh $(TOP_REPAIR_STAMPS)/repair $(TOP_REPAIR_LOGS)/repair.log \
	  "$(TOP_REPAIR_INPUTS)" '$(TOP_REPAIR_ARGS)' \
	  "$(TOP_REPAIR_RESULTS)/6_1_fill.odb $(TOP_REPAIR_RESULTS)/6_1_fill.sdc $(TOP_REPAIR_RESULTS)/eco_summary.json" \
	  bash -c '$(call eco_stage,$(TOP_REPAIR_ORFS),$(TOP_RESULTS),$(TOP_REPAIR_RESULTS),$(TOP_REPAIR_BANNED))'

# The flow's report and GDS steps, merged with the slice's GDS
top-repair-final: top-repair
	$(FLOW_COMMON)/run_stage.sh $(TOP_REPAIR_STAMPS)/final $(TOP_REPAIR_LOGS)/final.log \
	  "$(TOP_REPAIR_FINAL_INPUTS)" '$(TOP_REPAIR_ARGS)' \
	  "$(TOP_REPAIR_RESULTS)/6_final.odb $(TOP_REPAIR_RESULTS)/6_final.v $(TOP_REPAIR_RESULTS)/6_final.spef $(TOP_REPAIR_RESULTS)/6_final.sdc $(TOP_REPAIR_RESULTS)/6_final.gds" \
	  bash -c '$(TOP_REPAIR_ORFS) ADDITIONAL_GDS=$(TOP_SLICE_GDS) do-6_report do-gds \
	           && cp $(TOP_REPAIR_RESULTS)/6_1_fill.sdc $(TOP_REPAIR_RESULTS)/6_final.sdc'

top-eco: top-repair-final slice-eco-views kit-update
	$(FLOW_COMMON)/run_stage.sh $(TOP_ECO_STAMPS)/eco $(TOP_ECO_LOGS)/eco.log \
	  "$(TOP_ECO_INPUTS)" '$(TOP_ECO_ARGS)' \
	  "$(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/eco_summary.json" \
	  bash -c '$(call eco_stage,$(TOP_ECO_ORFS),$(TOP_SIGNED_RESULTS),$(TOP_ECO_RESULTS),$(KIT_UPDATE_DONT_USE))'

top-eco-final: top-eco
	$(FLOW_COMMON)/run_stage.sh $(TOP_ECO_STAMPS)/final $(TOP_ECO_LOGS)/final.log \
	  "$(TOP_ECO_FINAL_INPUTS)" '$(TOP_ECO_ARGS)' \
	  "$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.gds" \
	  bash -c '$(TOP_ECO_ORFS) ADDITIONAL_GDS=$(SLICE_ECO_RESULTS)/6_final.gds do-6_report do-gds \
	           && cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc'
