# ==============================================================================
# dwc_slice.toml  Sign-off configuration of the slice partition
# ==============================================================================

include = "signoff/dwc_slice.limits.toml"
design  = "designs/dwc_slice.json"

[files]
synth = "build/dwc_slice/results/asap7/dwc_slice/base/1_2_yosys.v"
odb   = "build/dwc_slice/results/asap7/dwc_slice/base/6_final.odb"
gds   = "build/dwc_slice/results/asap7/dwc_slice/base/6_final.gds"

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
