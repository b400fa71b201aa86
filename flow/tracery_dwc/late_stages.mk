# ==============================================================================
# late_stages.mk  Top settings from the clock tree on
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock trunk and tree
# ------------------------------------------------------------------------------

# The trunk's buffers are placed by script before the tree builder, which
# then works only below the top's root, on pclk and behind clock gates.
export TOP_FLOW_DIR
export TRUNK_BUFFER   = BUFx12f_ASAP7_75t_L
# Each BUFx12f of the trunk took 25 to 30 ps at SS and its 80 um of wire 5
# to 7, so the trunk reached the slice pins 316 to 327 ps after the corner pin
# in top run 6. Fewer, wider-spaced buffers take less: on placement estimates
# the pins came at 345 ps with 80 um, 332 with 150 and 319 with 200, and the
# estimate counts the trunk's wide M6 and M7 wire as the leaves' M5.
export TRUNK_SPACING  = 200.0
export TRUNK_TAP_RISE = 3.0

export MEMORY_MASTERS      = fakeram_256x128
export MEMORY_CLOCK_PINS   = clk
# The gate keeps the arrival that the BUFx8 before it gave (an ICGx4 was
# 30 ps later in the slice).
export MEMORY_CLOCK_GATE   = ICGx8DC_ASAP7_75t_L
export MEMORY_CLOCK_LIFT   = 2

export CTS_SDC                = $(TOP_SDC)
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export CTS_FINISH_TCL         = $(FLOW_COMMON)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER   = 20

# The slice's own insertion from its clk pin to the mean of its registers at
# SS on extracted parasitics. Slice run 8 (gated memory clocks) reads 6 ps
# later than run 7 in the same measurement.
export CLOCK_BALANCE_TCL     = $(TOP_FLOW_DIR)/clock_balance.tcl
export CLOCK_BALANCE_BUFFER  = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_STEPS   = 12
# A BUFx4 step moves the top's registers by about 30 ps, so the window is
# half of that; a 10 ps window overshot by 21 ps at the first step.
export CLOCK_BALANCE_WINDOW  = 16.0
export SLICE_CLOCK_INSERTION = 236.0

export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/grt_restore.tcl
