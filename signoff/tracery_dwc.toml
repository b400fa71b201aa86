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
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"
