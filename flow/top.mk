# ==============================================================================
# top.mk  Top flow targets through placement
# ==============================================================================

TOP_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT   := $(abspath $(TOP_MK_DIR)/..)
TOP_COMMON := $(TOP_MK_DIR)/common
FLOW_HOME  ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Top locations
# ------------------------------------------------------------------------------

TOP_CONFIG  := $(TOP_MK_DIR)/tracery_dwc/config.mk
TOP_OUT     := $(TOP_ROOT)/build/tracery_dwc
TOP_RESULTS := $(TOP_OUT)/results/asap7/tracery_dwc/base
TOP_STAMPS  := $(TOP_OUT)/stamps
TOP_LOGS    := $(TOP_OUT)/stage_logs
TOP_VIEWS   := $(TOP_OUT)/views
TOP_PLACED  := $(TOP_OUT)/tracery_dwc_placed.odb

TOP_SDC       ?= $(TOP_ROOT)/constraints/tracery_dwc_func.sdc
TOP_SLICE_SDC ?= $(TOP_ROOT)/constraints/dwc_slice_func.sdc

# The top is built on the routed slice's views. CI stops at the top's
# synthesis and takes the placed slice's views (TOP_SLICE_STAGE=placed).
TOP_SLICE_STAGE ?= final
ifeq ($(TOP_SLICE_STAGE),placed)
TOP_SLICE_ODB    := $(TOP_ROOT)/build/dwc_slice/dwc_slice_placed.odb
TOP_SLICE_SPEF   :=
TOP_SLICE_TARGET := slice-place
else
TOP_SLICE_ODB    := $(TOP_ROOT)/build/dwc_slice/results/asap7/dwc_slice/base/6_final.odb
TOP_SLICE_SPEF   := $(TOP_ROOT)/build/dwc_slice/results/asap7/dwc_slice/base/6_final.spef
TOP_SLICE_TARGET := slice-final
endif

# The cell restrictions are the slice flow's, given on make's command line.
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_OUT) \
           TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_VIEWS)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

TOP_RTL := $(TOP_ROOT)/rtl/tracery_pkg.sv \
           $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
           $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
           $(TOP_ROOT)/rtl/tracery_dwc.sv

TOP_COMMON_INPUTS := $(TOP_MK_DIR)/top.mk $(TOP_CONFIG) $(TOP_SDC) \
                     $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl $(TOP_COMMON)/set_rc.tcl

TOP_VIEW_INPUTS := $(TOP_MK_DIR)/top.mk $(TOP_SLICE_ODB) $(TOP_SLICE_SPEF) $(TOP_SLICE_SDC) \
                   $(TOP_MK_DIR)/tracery_dwc/slice_views.tcl \
                   $(TOP_MK_DIR)/tracery_dwc/set_rc.tcl $(TOP_COMMON)/set_rc.tcl

TOP_SYNTH_INPUTS := $(TOP_COMMON_INPUTS) $(TOP_RTL) $(TOP_STAMPS)/views

TOP_FLOORPLAN_INPUTS := $(TOP_COMMON_INPUTS) $(TOP_STAMPS)/synth \
                        $(TOP_MK_DIR)/tracery_dwc/pins.tcl \
                        $(TOP_MK_DIR)/tracery_dwc/macros.tcl \
                        $(TOP_MK_DIR)/tracery_dwc/pdn.tcl \
                        $(TOP_COMMON)/scan_swap.tcl \
                        $(TOP_COMMON)/tapcell.tcl \
                        $(TOP_COMMON)/check_grid.tcl

TOP_PLACE_INPUTS := $(TOP_COMMON_INPUTS) $(TOP_STAMPS)/floorplan \
                    $(TOP_COMMON)/global_place_hooks.tcl \
                    $(TOP_COMMON)/scan_stitch.tcl $(TOP_COMMON)/test_pin_trees.tcl

TOP_REPORT_INPUTS := $(TOP_STAMPS)/place $(TOP_MK_DIR)/tracery_dwc/report_placed.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: top-views top-synth top-floorplan top-place top-place-stage

# The slice's abstract and its timing views at each corner, one session each,
# from the slice's routed database (or its placed one in CI).
top-views: $(TOP_SLICE_TARGET)
	$(TOP_COMMON)/run_stage.sh $(TOP_STAMPS)/views $(TOP_LOGS)/views.log \
	  "$(TOP_VIEW_INPUTS)" "$(TOP_SLICE_STAGE)" \
	  "$(TOP_VIEWS)/dwc_slice.lef $(TOP_VIEWS)/dwc_slice_slow.lib $(TOP_VIEWS)/dwc_slice_fast.lib $(TOP_VIEWS)/dwc_slice_typical.lib" \
	  bash -c 'for corner in slow fast typical; do \
	             $(TOP_ORFS) SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SPEF="$(TOP_SLICE_SPEF)" SLICE_SDC=$(TOP_SLICE_SDC) \
	               VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=slice_views_$$corner \
	               RUN_SCRIPT=$(TOP_MK_DIR)/tracery_dwc/slice_views.tcl run || exit 1; \
	           done'

top-synth: top-views
	$(TOP_COMMON)/run_stage.sh $(TOP_STAMPS)/synth $(TOP_LOGS)/synth.log \
	  "$(TOP_SYNTH_INPUTS)" "$(DONT_USE_SYNTH)" "$(TOP_RESULTS)/1_synth.odb" \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" \
	  do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(TOP_COMMON)/run_stage.sh $(TOP_STAMPS)/floorplan $(TOP_LOGS)/floorplan.log \
	  "$(TOP_FLOORPLAN_INPUTS)" "$(DONT_USE_PLACE)" "$(TOP_RESULTS)/2_floorplan.odb" \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-floorplan

# Pins are placed at the floorplan, so the I/O placer keeps the floorplan's
# variables and skips its own pin placement.
top-place-stage: top-floorplan
	$(TOP_COMMON)/run_stage.sh $(TOP_STAMPS)/place $(TOP_LOGS)/place.log \
	  "$(TOP_PLACE_INPUTS)" "$(DONT_USE_PLACE)" "$(TOP_PLACED)" \
	  bash -c '$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" KEEP_VARS=1 do-place \
	           && cp $(TOP_RESULTS)/3_place.odb $(TOP_PLACED)'

top-place: top-place-stage
	$(TOP_COMMON)/run_stage.sh $(TOP_STAMPS)/place_report $(TOP_LOGS)/place_report.log \
	  "$(TOP_REPORT_INPUTS)" "" "$(TOP_OUT)/reports/asap7/tracery_dwc/base/3_placed_timing.rpt" \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" KEEP_VARS=1 \
	    RUN_LOG_NAME_STEM=3_report_placed \
	    RUN_SCRIPT=$(TOP_MK_DIR)/tracery_dwc/report_placed.tcl run

# ------------------------------------------------------------------------------
# Clock trunk and tree, routing and GDS
# ------------------------------------------------------------------------------

.PHONY: top-cts top-grt top-route top-final

TOP_LATE_INPUTS  := $(TOP_COMMON_INPUTS) $(TOP_MK_DIR)/tracery_dwc/late_stages.mk
TOP_CTS_INPUTS   := $(TOP_LATE_INPUTS) $(TOP_STAMPS)/place \
                    $(TOP_MK_DIR)/tracery_dwc/pre_cts.tcl $(TOP_MK_DIR)/tracery_dwc/clock_trunk.tcl \
                    $(TOP_MK_DIR)/tracery_dwc/scan_port_buffers.tcl \
                    $(TOP_MK_DIR)/tracery_dwc/clock_balance.tcl \
                    $(TOP_MK_DIR)/tracery_dwc/post_cts.tcl \
                    $(TOP_COMMON)/cts_prepare.tcl $(TOP_COMMON)/cts_finish.tcl
TOP_GRT_INPUTS   := $(TOP_LATE_INPUTS) $(TOP_STAMPS)/cts $(TOP_MK_DIR)/tracery_dwc/grt_layers.tcl \
                    $(TOP_MK_DIR)/tracery_dwc/grt_restore.tcl
TOP_ROUTE_INPUTS := $(TOP_LATE_INPUTS) $(TOP_STAMPS)/grt
TOP_FINAL_INPUTS := $(TOP_LATE_INPUTS) $(TOP_STAMPS)/route

TOP_CTS_ARGS   := DONT_USE_CELLS="$(DONT_USE_PLACE)" do-cts
TOP_GRT_ARGS   := DONT_USE_CELLS="$(DONT_USE_PLACE)" do-grt
TOP_ROUTE_ARGS := DONT_USE_CELLS="$(DONT_USE_PLACE)" \
                  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
TOP_SLICE_GDS  := $(TOP_ROOT)/build/dwc_slice/results/asap7/dwc_slice/base/6_final.gds
TOP_FINAL_ARGS := DONT_USE_CELLS="$(DONT_USE_PLACE)" ADDITIONAL_GDS=$(TOP_SLICE_GDS) \
                  do-finish do-gds

top-cts: top-place
	$(TOP_COMMON)/run_stage.sh $(TOP_STAMPS)/cts $(TOP_LOGS)/cts.log \
	  "$(TOP_CTS_INPUTS)" '$(TOP_CTS_ARGS)' "$(TOP_RESULTS)/4_cts.odb" \
	  $(TOP_ORFS) $(TOP_CTS_ARGS)

top-grt: top-cts
	$(TOP_COMMON)/run_stage.sh $(TOP_STAMPS)/grt $(TOP_LOGS)/grt.log \
	  "$(TOP_GRT_INPUTS)" '$(TOP_GRT_ARGS)' "$(TOP_RESULTS)/5_1_grt.odb" \
	  $(TOP_ORFS) $(TOP_GRT_ARGS)

top-route: top-grt
	$(TOP_COMMON)/run_stage.sh $(TOP_STAMPS)/route $(TOP_LOGS)/route.log \
	  "$(TOP_ROUTE_INPUTS)" '$(TOP_ROUTE_ARGS)' "$(TOP_RESULTS)/5_route.odb" \
	  $(TOP_ORFS) $(TOP_ROUTE_ARGS)

top-final: top-route
	$(TOP_COMMON)/run_stage.sh $(TOP_STAMPS)/final $(TOP_LOGS)/final.log \
	  "$(TOP_FINAL_INPUTS)" '$(TOP_FINAL_ARGS)' \
	  "$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds" \
	  $(TOP_ORFS) $(TOP_FINAL_ARGS)

# ------------------------------------------------------------------------------
# Placement picture of the top, outside CI
# ------------------------------------------------------------------------------

.PHONY: top-picture

top-picture: top-place
	openroad -python -exit -no_splash $(FLOW_COMMON)/layout_image.py \
	  $(PROJECT_ROOT)/build/tracery_dwc/tracery_dwc_placed.odb $(PROJECT_ROOT)/doc/img/top_placed.png \
	  "encoder=^u_encoder" "queue=^u_queue" "gather=^u_gather" "regfile=^u_regfile" "links=^g_link"
