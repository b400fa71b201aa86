# ==============================================================================
# dwc_slice.limits.toml  Slice partition limits of the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 56000                         # ceiling: twice the slice's own estimate

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 0.4                     # share of 2.5% per rail; the top has 2.1%

[routing]
top_layer        = "M6"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"               # 71.172 x 180.090 um at 52% utilization
min    = 12817
max    = 12818

# ------------------------------------------------------------------------------
# Power at the sustained workload, release 1.1
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"                   # bench workload at TT, whole run; 38.96 mW in release 1.0
max    = 36.0
