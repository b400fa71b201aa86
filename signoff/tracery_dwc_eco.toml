# ==============================================================================
# tracery_dwc_eco.toml  Sign-off configuration of the kit-update top ECO
# ==============================================================================

include = "signoff/tracery_dwc.limits.toml"
design  = "design.json"
patience = 4

# The build and kit update folders can be given on the command line
# (-D build=...), to judge a saved copy.
[vars]
build      = "build"
kit_update = "build/kit_update"

# The ECO keeps the frozen synthesized netlist, since it repairs by sizing
# and buffering only.
[files]
synth = "$build/tracery_dwc/results/asap7/tracery_dwc/base/1_2_yosys.v"
odb   = "$build/tracery_dwc_eco/results/asap7/tracery_dwc/base/6_final.odb"
gds   = "$build/tracery_dwc_eco/results/asap7/tracery_dwc/base/6_final.gds"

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

# The [frozen] items cannot name the placement of the memories and slices
# alone, and placement covers every cell, resized ones too. The ECO stage
# compares their places and orientations with the frozen database by its own
# check.
[frozen]
start  = "$build/tracery_dwc_port_clock/results/asap7/tracery_dwc/base/6_final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "logic"]
reason = "the kit update is absorbed by sizing and buffering on the frozen routed top"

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
# Hardened slice, from its own ECO
# ------------------------------------------------------------------------------

[[macro]]
name = "dwc_slice"
lef  = "$build/tracery_dwc_eco/views/dwc_slice.lef"
gds  = "$build/dwc_slice_eco/results/asap7/dwc_slice/base/6_final.gds"
lib  = { slow = "$build/tracery_dwc_eco/views/dwc_slice_slow.lib", typical = "$build/tracery_dwc_eco/views/dwc_slice_typical.lib", fast = "$build/tracery_dwc_eco/views/dwc_slice_fast.lib" }

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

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

# Scan outputs in function mode, where they show the last flop of each
# chain. The scan inputs are held low by case analysis in this mode.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.2]

# Every other port in scan shift, at 2 ns of the 5 ns shift clock as for
# the scan ports themselves.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_input_reset.stage1", "u_output_reset.stage1"]
modes  = ["func"]
reason = "core reset pin, taken by the corner synchronizer and by one beside each stream port"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage1"]
modes  = ["func"]
reason = "APB reset pin, taken by its own synchronizer"


[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.request"]
reason = "APB request level into the core, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.u_core_registers.acknowledge"]
reason = "core acknowledge level back to the APB side, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
reason = "core reset state for STATUS.CORE_RESET and the bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_queue.engine_busy"]
reason = "core busy level for STATUS.BUSY"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.u_frame_done_sync.level"]
reason = "FRAME_DONE event, sent as a level held for 32 core cycles in each state"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.u_frame_error_sync.level"]
reason = "FRAME_ERROR event, sent as a level held for 32 core cycles in each state"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.request_write"]
to     = ["u_regfile.u_core_registers.command_write"]
reason = "held by the APB side while the request is up, taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.request_word"]
to     = ["u_regfile.u_core_registers.command_word"]
reason = "held by the APB side while the request is up, taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.request_wdata"]
to     = ["u_regfile.u_core_registers.command_wdata"]
reason = "held by the APB side while the request is up, taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.u_core_registers.answer_rdata"]
to     = ["u_regfile.apb_rdata"]
reason = "held by the core while the acknowledge is up, taken when the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.u_core_registers.answer_slverr"]
to     = ["u_regfile.apb_slverr"]
reason = "held by the core while the acknowledge is up, taken when the synchronized acknowledge arrives"

# ------------------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------------------

# Generated by scripts/bump_sources.py from the top's grid: points every 4 um
# along each M9 strap where it runs under a 16 um bump of its rail.
[power]
# 10 x 5 bumps at 40 um, first at (35.136, 27.568) um, 25 VDD and 25 VSS
sources.VDD = [["M9", 38.040, 21.568], ["M9", 38.040, 25.568], ["M9", 38.040, 29.568], ["M9", 38.040, 33.568], ["M9", 28.040, 21.568], ["M9", 28.040, 25.568], ["M9", 28.040, 29.568], ["M9", 28.040, 33.568], ["M9", 118.040, 21.568], ["M9", 118.040, 25.568], ["M9", 118.040, 29.568], ["M9", 118.040, 33.568], ["M9", 108.040, 21.568], ["M9", 108.040, 25.568], ["M9", 108.040, 29.568], ["M9", 108.040, 33.568], ["M9", 198.040, 21.568], ["M9", 198.040, 25.568], ["M9", 198.040, 29.568], ["M9", 198.040, 33.568], ["M9", 188.040, 21.568], ["M9", 188.040, 25.568], ["M9", 188.040, 29.568], ["M9", 188.040, 33.568], ["M9", 278.040, 21.568], ["M9", 278.040, 25.568], ["M9", 278.040, 29.568], ["M9", 278.040, 33.568], ["M9", 268.040, 21.568], ["M9", 268.040, 25.568], ["M9", 268.040, 29.568], ["M9", 268.040, 33.568], ["M9", 358.040, 21.568], ["M9", 358.040, 25.568], ["M9", 358.040, 29.568], ["M9", 358.040, 33.568], ["M9", 348.040, 21.568], ["M9", 348.040, 25.568], ["M9", 348.040, 29.568], ["M9", 348.040, 33.568], ["M9", 78.040, 61.568], ["M9", 78.040, 65.568], ["M9", 78.040, 69.568], ["M9", 78.040, 73.568], ["M9", 68.040, 61.568], ["M9", 68.040, 65.568], ["M9", 68.040, 69.568], ["M9", 68.040, 73.568], ["M9", 158.040, 61.568], ["M9", 158.040, 65.568], ["M9", 158.040, 69.568], ["M9", 158.040, 73.568], ["M9", 148.040, 61.568], ["M9", 148.040, 65.568], ["M9", 148.040, 69.568], ["M9", 148.040, 73.568], ["M9", 238.040, 61.568], ["M9", 238.040, 65.568], ["M9", 238.040, 69.568], ["M9", 238.040, 73.568], ["M9", 228.040, 61.568], ["M9", 228.040, 65.568], ["M9", 228.040, 69.568], ["M9", 228.040, 73.568], ["M9", 318.040, 61.568], ["M9", 318.040, 65.568], ["M9", 318.040, 69.568], ["M9", 318.040, 73.568], ["M9", 308.040, 61.568], ["M9", 308.040, 65.568], ["M9", 308.040, 69.568], ["M9", 308.040, 73.568], ["M9", 398.040, 61.568], ["M9", 398.040, 65.568], ["M9", 398.040, 69.568], ["M9", 398.040, 73.568], ["M9", 388.040, 61.568], ["M9", 388.040, 65.568], ["M9", 388.040, 69.568], ["M9", 388.040, 73.568], ["M9", 38.040, 101.568], ["M9", 38.040, 105.568], ["M9", 38.040, 109.568], ["M9", 38.040, 113.568], ["M9", 28.040, 101.568], ["M9", 28.040, 105.568], ["M9", 28.040, 109.568], ["M9", 28.040, 113.568], ["M9", 118.040, 101.568], ["M9", 118.040, 105.568], ["M9", 118.040, 109.568], ["M9", 118.040, 113.568], ["M9", 108.040, 101.568], ["M9", 108.040, 105.568], ["M9", 108.040, 109.568], ["M9", 108.040, 113.568], ["M9", 198.040, 101.568], ["M9", 198.040, 105.568], ["M9", 198.040, 109.568], ["M9", 198.040, 113.568], ["M9", 188.040, 101.568], ["M9", 188.040, 105.568], ["M9", 188.040, 109.568], ["M9", 188.040, 113.568], ["M9", 278.040, 101.568], ["M9", 278.040, 105.568], ["M9", 278.040, 109.568], ["M9", 278.040, 113.568], ["M9", 268.040, 101.568], ["M9", 268.040, 105.568], ["M9", 268.040, 109.568], ["M9", 268.040, 113.568], ["M9", 358.040, 101.568], ["M9", 358.040, 105.568], ["M9", 358.040, 109.568], ["M9", 358.040, 113.568], ["M9", 348.040, 101.568], ["M9", 348.040, 105.568], ["M9", 348.040, 109.568], ["M9", 348.040, 113.568], ["M9", 78.040, 141.568], ["M9", 78.040, 145.568], ["M9", 78.040, 149.568], ["M9", 78.040, 153.568], ["M9", 68.040, 141.568], ["M9", 68.040, 145.568], ["M9", 68.040, 149.568], ["M9", 68.040, 153.568], ["M9", 158.040, 141.568], ["M9", 158.040, 145.568], ["M9", 158.040, 149.568], ["M9", 158.040, 153.568], ["M9", 148.040, 141.568], ["M9", 148.040, 145.568], ["M9", 148.040, 149.568], ["M9", 148.040, 153.568], ["M9", 238.040, 141.568], ["M9", 238.040, 145.568], ["M9", 238.040, 149.568], ["M9", 238.040, 153.568], ["M9", 228.040, 141.568], ["M9", 228.040, 145.568], ["M9", 228.040, 149.568], ["M9", 228.040, 153.568], ["M9", 318.040, 141.568], ["M9", 318.040, 145.568], ["M9", 318.040, 149.568], ["M9", 318.040, 153.568], ["M9", 308.040, 141.568], ["M9", 308.040, 145.568], ["M9", 308.040, 149.568], ["M9", 308.040, 153.568], ["M9", 398.040, 141.568], ["M9", 398.040, 145.568], ["M9", 398.040, 149.568], ["M9", 398.040, 153.568], ["M9", 388.040, 141.568], ["M9", 388.040, 145.568], ["M9", 388.040, 149.568], ["M9", 388.040, 153.568], ["M9", 38.040, 181.568], ["M9", 38.040, 185.568], ["M9", 38.040, 189.568], ["M9", 38.040, 193.568], ["M9", 28.040, 181.568], ["M9", 28.040, 185.568], ["M9", 28.040, 189.568], ["M9", 28.040, 193.568], ["M9", 118.040, 181.568], ["M9", 118.040, 185.568], ["M9", 118.040, 189.568], ["M9", 118.040, 193.568], ["M9", 108.040, 181.568], ["M9", 108.040, 185.568], ["M9", 108.040, 189.568], ["M9", 108.040, 193.568], ["M9", 198.040, 181.568], ["M9", 198.040, 185.568], ["M9", 198.040, 189.568], ["M9", 198.040, 193.568], ["M9", 188.040, 181.568], ["M9", 188.040, 185.568], ["M9", 188.040, 189.568], ["M9", 188.040, 193.568], ["M9", 278.040, 181.568], ["M9", 278.040, 185.568], ["M9", 278.040, 189.568], ["M9", 278.040, 193.568], ["M9", 268.040, 181.568], ["M9", 268.040, 185.568], ["M9", 268.040, 189.568], ["M9", 268.040, 193.568], ["M9", 358.040, 181.568], ["M9", 358.040, 185.568], ["M9", 358.040, 189.568], ["M9", 358.040, 193.568], ["M9", 348.040, 181.568], ["M9", 348.040, 185.568], ["M9", 348.040, 189.568], ["M9", 348.040, 193.568]]
sources.VSS = [["M9", 82.688, 21.568], ["M9", 82.688, 25.568], ["M9", 82.688, 29.568], ["M9", 82.688, 33.568], ["M9", 73.040, 21.568], ["M9", 73.040, 25.568], ["M9", 73.040, 29.568], ["M9", 73.040, 33.568], ["M9", 162.688, 21.568], ["M9", 162.688, 25.568], ["M9", 162.688, 29.568], ["M9", 162.688, 33.568], ["M9", 153.040, 21.568], ["M9", 153.040, 25.568], ["M9", 153.040, 29.568], ["M9", 153.040, 33.568], ["M9", 242.688, 21.568], ["M9", 242.688, 25.568], ["M9", 242.688, 29.568], ["M9", 242.688, 33.568], ["M9", 233.040, 21.568], ["M9", 233.040, 25.568], ["M9", 233.040, 29.568], ["M9", 233.040, 33.568], ["M9", 322.688, 21.568], ["M9", 322.688, 25.568], ["M9", 322.688, 29.568], ["M9", 322.688, 33.568], ["M9", 313.040, 21.568], ["M9", 313.040, 25.568], ["M9", 313.040, 29.568], ["M9", 313.040, 33.568], ["M9", 402.688, 21.568], ["M9", 402.688, 25.568], ["M9", 402.688, 29.568], ["M9", 402.688, 33.568], ["M9", 393.040, 21.568], ["M9", 393.040, 25.568], ["M9", 393.040, 29.568], ["M9", 393.040, 33.568], ["M9", 42.688, 61.568], ["M9", 42.688, 65.568], ["M9", 42.688, 69.568], ["M9", 42.688, 73.568], ["M9", 33.040, 61.568], ["M9", 33.040, 65.568], ["M9", 33.040, 69.568], ["M9", 33.040, 73.568], ["M9", 122.688, 61.568], ["M9", 122.688, 65.568], ["M9", 122.688, 69.568], ["M9", 122.688, 73.568], ["M9", 113.040, 61.568], ["M9", 113.040, 65.568], ["M9", 113.040, 69.568], ["M9", 113.040, 73.568], ["M9", 202.688, 61.568], ["M9", 202.688, 65.568], ["M9", 202.688, 69.568], ["M9", 202.688, 73.568], ["M9", 193.040, 61.568], ["M9", 193.040, 65.568], ["M9", 193.040, 69.568], ["M9", 193.040, 73.568], ["M9", 282.688, 61.568], ["M9", 282.688, 65.568], ["M9", 282.688, 69.568], ["M9", 282.688, 73.568], ["M9", 273.040, 61.568], ["M9", 273.040, 65.568], ["M9", 273.040, 69.568], ["M9", 273.040, 73.568], ["M9", 362.688, 61.568], ["M9", 362.688, 65.568], ["M9", 362.688, 69.568], ["M9", 362.688, 73.568], ["M9", 353.040, 61.568], ["M9", 353.040, 65.568], ["M9", 353.040, 69.568], ["M9", 353.040, 73.568], ["M9", 82.688, 101.568], ["M9", 82.688, 105.568], ["M9", 82.688, 109.568], ["M9", 82.688, 113.568], ["M9", 73.040, 101.568], ["M9", 73.040, 105.568], ["M9", 73.040, 109.568], ["M9", 73.040, 113.568], ["M9", 162.688, 101.568], ["M9", 162.688, 105.568], ["M9", 162.688, 109.568], ["M9", 162.688, 113.568], ["M9", 153.040, 101.568], ["M9", 153.040, 105.568], ["M9", 153.040, 109.568], ["M9", 153.040, 113.568], ["M9", 242.688, 101.568], ["M9", 242.688, 105.568], ["M9", 242.688, 109.568], ["M9", 242.688, 113.568], ["M9", 233.040, 101.568], ["M9", 233.040, 105.568], ["M9", 233.040, 109.568], ["M9", 233.040, 113.568], ["M9", 322.688, 101.568], ["M9", 322.688, 105.568], ["M9", 322.688, 109.568], ["M9", 322.688, 113.568], ["M9", 313.040, 101.568], ["M9", 313.040, 105.568], ["M9", 313.040, 109.568], ["M9", 313.040, 113.568], ["M9", 402.688, 101.568], ["M9", 402.688, 105.568], ["M9", 402.688, 109.568], ["M9", 402.688, 113.568], ["M9", 393.040, 101.568], ["M9", 393.040, 105.568], ["M9", 393.040, 109.568], ["M9", 393.040, 113.568], ["M9", 42.688, 141.568], ["M9", 42.688, 145.568], ["M9", 42.688, 149.568], ["M9", 42.688, 153.568], ["M9", 33.040, 141.568], ["M9", 33.040, 145.568], ["M9", 33.040, 149.568], ["M9", 33.040, 153.568], ["M9", 122.688, 141.568], ["M9", 122.688, 145.568], ["M9", 122.688, 149.568], ["M9", 122.688, 153.568], ["M9", 113.040, 141.568], ["M9", 113.040, 145.568], ["M9", 113.040, 149.568], ["M9", 113.040, 153.568], ["M9", 202.688, 141.568], ["M9", 202.688, 145.568], ["M9", 202.688, 149.568], ["M9", 202.688, 153.568], ["M9", 193.040, 141.568], ["M9", 193.040, 145.568], ["M9", 193.040, 149.568], ["M9", 193.040, 153.568], ["M9", 282.688, 141.568], ["M9", 282.688, 145.568], ["M9", 282.688, 149.568], ["M9", 282.688, 153.568], ["M9", 273.040, 141.568], ["M9", 273.040, 145.568], ["M9", 273.040, 149.568], ["M9", 273.040, 153.568], ["M9", 362.688, 141.568], ["M9", 362.688, 145.568], ["M9", 362.688, 149.568], ["M9", 362.688, 153.568], ["M9", 353.040, 141.568], ["M9", 353.040, 145.568], ["M9", 353.040, 149.568], ["M9", 353.040, 153.568], ["M9", 82.688, 181.568], ["M9", 82.688, 185.568], ["M9", 82.688, 189.568], ["M9", 82.688, 193.568], ["M9", 73.040, 181.568], ["M9", 73.040, 185.568], ["M9", 73.040, 189.568], ["M9", 73.040, 193.568], ["M9", 162.688, 181.568], ["M9", 162.688, 185.568], ["M9", 162.688, 189.568], ["M9", 162.688, 193.568], ["M9", 153.040, 181.568], ["M9", 153.040, 185.568], ["M9", 153.040, 189.568], ["M9", 153.040, 193.568], ["M9", 242.688, 181.568], ["M9", 242.688, 185.568], ["M9", 242.688, 189.568], ["M9", 242.688, 193.568], ["M9", 233.040, 181.568], ["M9", 233.040, 185.568], ["M9", 233.040, 189.568], ["M9", 233.040, 193.568], ["M9", 322.688, 181.568], ["M9", 322.688, 185.568], ["M9", 322.688, 189.568], ["M9", 322.688, 193.568], ["M9", 313.040, 181.568], ["M9", 313.040, 185.568], ["M9", 313.040, 189.568], ["M9", 313.040, 193.568], ["M9", 402.688, 181.568], ["M9", 402.688, 185.568], ["M9", 402.688, 189.568], ["M9", 402.688, 193.568], ["M9", 393.040, 181.568], ["M9", 393.040, 185.568], ["M9", 393.040, 189.568], ["M9", 393.040, 193.568]]
