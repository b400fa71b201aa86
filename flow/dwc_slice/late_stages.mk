# ==============================================================================
# late_stages.mk  Slice settings from the clock tree on
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Memory clock pins join the register tree after it is built. Timing is
# repaired in the tree stage's last hook, after the SDC is read again with
# the tree built, so the port budgets count from the propagated arrival.
export MEMORY_MASTERS         = fakeregfile_128x64
export MEMORY_CLOCK_PINS      = rclk wclk
export CTS_SDC                = $(SLICE_SDC)
export PRE_CTS_TCL            = $(FLOW_COMMON)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_COMMON)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# An ICGx4 gave the bank's rclk 86 ps of slew and clocked it 30 ps later than
# the BUFx8 before it, which left the read-accumulate path 31.7 ps short at
# global routing; the ICGx8DC keeps the earlier arrival.
export MEMORY_CLOCK_GATE      = ICGx8DC_ASAP7_75t_L
export MEMORY_CLOCK_LIFT      = 2

# The clock gates' own subtrees are kept at the register tree's depth.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list {$(CTS_BUF_LIST)}

# Hold inside the slice reads 4 to 6 ps worse in flat timing of the whole
# hierarchy than alone, so the slice keeps that margin. Setup repaired with
# 10 ps of margin at global routing came out 4 ps short at sign-off.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 0
