# ==============================================================================
# config.mk  ORFS settings of the tracery_dwc top
# ==============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_COMMON  := $(PROJECT_ROOT)/flow/common

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = tracery_dwc
export DESIGN_NICKNAME = tracery_dwc

# dwc_slice is known from the hardened slice's Liberty view, so its sources
# are not read here.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tracery_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                       $(PROJECT_ROOT)/rtl/tracery_dwc.sv

TOP_SDC ?= $(PROJECT_ROOT)/constraints/tracery_dwc_func.sdc
export SDC_FILE = $(TOP_SDC)

# Views of the hardened slice, written from its placed database
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/tracery_dwc/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SLICE_VIEWS)/dwc_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(SLICE_VIEWS)/dwc_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*

export NUM_CORES = 12

# ------------------------------------------------------------------------------
# Corners and Vt
# ------------------------------------------------------------------------------

# Flops, clock gates and clock buffers take the first Vt named.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(SLICE_VIEWS)/dwc_slice_fast.lib

export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/set_rc.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_REPEATABLE_BUILD = 1

# Flat synthesis merges the four copies of each repeater register into one,
# which would then drive all slices from a single flop. Synthesized with its
# hierarchy, every slice keeps its own repeater stage above it.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline in um, 2:1, set by the slice height and the north band.
export TOP_WIDTH  = 430.272
export TOP_HEIGHT = 215.136
export TOP_MARGIN = 0.540

export DIE_AREA  = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) \
                   $(shell awk 'BEGIN { printf "%.3f", $(TOP_WIDTH) - $(TOP_MARGIN) }') \
                   $(shell awk 'BEGIN { printf "%.3f", $(TOP_HEIGHT) - $(TOP_MARGIN) }')

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_COMMON)/check_grid.tcl

# Channels between slices and between reference memories, and the strip that
# the input register keeps above the memories
export SLICE_CHANNEL     = 10.800
export MEMORY_CHANNEL    = 10.800
export INPUT_STRIP       = 10.800
export MACRO_ROWS_HALO_X = 1.080
export MACRO_ROWS_HALO_Y = 0.540
export TAP_DISTANCE      = 25

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/global_place_hooks.tcl

# Repair puts repeaters of long nets along their routes, also over a slice,
# whose centre lies about 36 um from the nearest row. The legalizer may move
# them that far (the limit is in sites and rows).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_ENABLE_PORT = scan_en
export TEST_MODE_PORT   = test_mode
export SCAN_IN_PORTS    = scan_in
export SCAN_OUT_PORTS   = scan_out
export SCAN_MAX_LENGTH  = 300
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_BAND_HEIGHT = 10.8

# The lower scan ports carry the top's own chains. A chain must not end on a
# synchronizer's first stage, found from the clocks and these reset inputs.
export SCAN_CHAIN_COUNT  = 24
export SCAN_ASYNC_INPUTS = rst_n presetn
export SCAN_IN_HELD      = 1

# Clock tree and routing settings are kept apart, so that a change there
# reruns only the stages from the tree on.
include $(TOP_FLOW_DIR)/late_stages.mk
