# ==============================================================================
# dwc_slice_eco.toml  Sign-off configuration of the kit-update slice ECO
# ==============================================================================

include = "signoff/dwc_slice.limits.toml"
design  = "designs/dwc_slice.json"

# The build and kit update folders can be given on the command line
# (-D build=...), to judge a saved copy.
[vars]
build      = "build"
kit_update = "build/kit_update"

# The ECO keeps the frozen synthesized netlist, since it repairs by sizing
# and buffering only.
[files]
synth = "$build/dwc_slice/results/asap7/dwc_slice/base/1_2_yosys.v"
odb   = "$build/dwc_slice_eco/results/asap7/dwc_slice/base/6_final.odb"
gds   = "$build/dwc_slice_eco/results/asap7/dwc_slice/base/6_final.gds"

# ------------------------------------------------------------------------------
# Corners with the updated extraction rules
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"
rcx  = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "$kit_update/rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The [frozen] items cannot name the macros' placement alone, and placement
# covers every cell, resized ones too. The ECO stage compares the memories'
# places and orientations with the frozen database by its own check.
[frozen]
start  = "$build/dwc_slice/results/asap7/dwc_slice/base/6_final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "logic"]
reason = "the kit update is absorbed by sizing and buffering on the frozen routed slice"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dwc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dwc_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# ------------------------------------------------------------------------------
# Port budgets, derived from the top's repeater stages
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.3]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.3]

# In shift the reset comes from the top's rst_n pin through the scan
# bypasses, so it keeps the tester's window there plus the top's wire.
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 1.3]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.19]
output_ns = [-0.05, 0.12]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0
