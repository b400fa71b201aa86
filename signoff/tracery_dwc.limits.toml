# ==============================================================================
# tracery_dwc.limits.toml  Top level limits of the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 32000                         # ceiling: twice the top's own estimate

[timing]
max_delay_ns = 1.0                    # clk and pclk crossings, asynchronous inputs

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.1                     # share of 2.5% per rail; the slice has 0.4%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_frame_cycles"         # fully changed frame, first input to first output
max    = 1200

[[goal]]
figure = "readout_cycle_product"      # readout takes 2,304 cycles over the requantizer count
value  = "bench_readout_cycles * bench_requantizers"
max    = 2400

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"               # 430.272 x 215.136 um, 2:1, long side east-west
min    = 92566
max    = 92568

# ------------------------------------------------------------------------------
# Power at the sustained workload, release 1.1
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"                   # bench workload at TT, whole run; 170.7 mW in release 1.0
max    = 158.0
