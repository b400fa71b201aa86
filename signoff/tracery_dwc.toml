# ==============================================================================
# tracery_dwc.toml  Sign-off configuration of the top level
# ==============================================================================

include = "signoff/tracery_dwc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/tracery_dwc/results/asap7/tracery_dwc/base/1_2_yosys.v"
odb   = "build/tracery_dwc/results/asap7/tracery_dwc/base/6_final.odb"
gds   = "build/tracery_dwc/results/asap7/tracery_dwc/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tracery_dwc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tracery_dwc_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Hardened slice
# ------------------------------------------------------------------------------

[[macro]]
name = "dwc_slice"
lef  = "build/tracery_dwc/views/dwc_slice.lef"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# ------------------------------------------------------------------------------
# Port budgets that the specification's limits leave to each mode
# ------------------------------------------------------------------------------

# Scan ports in function mode, where scan_en is 0 and they reach only the
# scan inputs of the first flops of the chains.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Every other port in scan shift, at 2 ns of the 5 ns shift clock as for
# the scan ports themselves.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
