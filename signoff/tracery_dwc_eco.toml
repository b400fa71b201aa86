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
odb   = "$build/tracery_dwc_eco_round2/results/asap7/tracery_dwc/base/6_final.odb"
gds   = "$build/tracery_dwc_eco_round2/results/asap7/tracery_dwc/base/6_final.gds"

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

# The resets in scan shift, where the bypass takes them to every register
# of their domain. The tester changes them in this window after an edge of
# their own clock, which opens late enough to keep hold at the registers
# nearest the pins.
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.5, 1.0]

[[timing.port]]
name      = "presetn"
modes     = ["shift"]
input_ns  = [0.5, 1.0]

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
sources.VDD = [["M9", 41.136, 21.568], ["M9", 41.136, 25.568], ["M9", 41.136, 29.568], ["M9", 41.136, 33.568], ["M9", 35.136, 21.568], ["M9", 35.136, 25.568], ["M9", 35.136, 29.568], ["M9", 35.136, 33.568], ["M9", 29.136, 21.568], ["M9", 29.136, 25.568], ["M9", 29.136, 29.568], ["M9", 29.136, 33.568], ["M9", 119.136, 21.568], ["M9", 119.136, 25.568], ["M9", 119.136, 29.568], ["M9", 119.136, 33.568], ["M9", 113.136, 21.568], ["M9", 113.136, 25.568], ["M9", 113.136, 29.568], ["M9", 113.136, 33.568], ["M9", 107.636, 21.568], ["M9", 107.636, 25.568], ["M9", 107.636, 29.568], ["M9", 107.636, 33.568], ["M9", 202.636, 21.568], ["M9", 202.636, 25.568], ["M9", 202.636, 29.568], ["M9", 202.636, 33.568], ["M9", 197.136, 21.568], ["M9", 197.136, 25.568], ["M9", 197.136, 29.568], ["M9", 197.136, 33.568], ["M9", 191.136, 21.568], ["M9", 191.136, 25.568], ["M9", 191.136, 29.568], ["M9", 191.136, 33.568], ["M9", 281.136, 21.568], ["M9", 281.136, 25.568], ["M9", 281.136, 29.568], ["M9", 281.136, 33.568], ["M9", 275.136, 21.568], ["M9", 275.136, 25.568], ["M9", 275.136, 29.568], ["M9", 275.136, 33.568], ["M9", 269.136, 21.568], ["M9", 269.136, 25.568], ["M9", 269.136, 29.568], ["M9", 269.136, 33.568], ["M9", 359.136, 21.568], ["M9", 359.136, 25.568], ["M9", 359.136, 29.568], ["M9", 359.136, 33.568], ["M9", 353.136, 21.568], ["M9", 353.136, 25.568], ["M9", 353.136, 29.568], ["M9", 353.136, 33.568], ["M9", 347.636, 21.568], ["M9", 347.636, 25.568], ["M9", 347.636, 29.568], ["M9", 347.636, 33.568], ["M9", 82.636, 61.568], ["M9", 82.636, 65.568], ["M9", 82.636, 69.568], ["M9", 82.636, 73.568], ["M9", 77.136, 61.568], ["M9", 77.136, 65.568], ["M9", 77.136, 69.568], ["M9", 77.136, 73.568], ["M9", 71.136, 61.568], ["M9", 71.136, 65.568], ["M9", 71.136, 69.568], ["M9", 71.136, 73.568], ["M9", 161.136, 61.568], ["M9", 161.136, 65.568], ["M9", 161.136, 69.568], ["M9", 161.136, 73.568], ["M9", 155.136, 61.568], ["M9", 155.136, 65.568], ["M9", 155.136, 69.568], ["M9", 155.136, 73.568], ["M9", 149.136, 61.568], ["M9", 149.136, 65.568], ["M9", 149.136, 69.568], ["M9", 149.136, 73.568], ["M9", 239.136, 61.568], ["M9", 239.136, 65.568], ["M9", 239.136, 69.568], ["M9", 239.136, 73.568], ["M9", 233.136, 61.568], ["M9", 233.136, 65.568], ["M9", 233.136, 69.568], ["M9", 233.136, 73.568], ["M9", 227.636, 61.568], ["M9", 227.636, 65.568], ["M9", 227.636, 69.568], ["M9", 227.636, 73.568], ["M9", 322.636, 61.568], ["M9", 322.636, 65.568], ["M9", 322.636, 69.568], ["M9", 322.636, 73.568], ["M9", 317.136, 61.568], ["M9", 317.136, 65.568], ["M9", 317.136, 69.568], ["M9", 317.136, 73.568], ["M9", 311.136, 61.568], ["M9", 311.136, 65.568], ["M9", 311.136, 69.568], ["M9", 311.136, 73.568], ["M9", 401.136, 61.568], ["M9", 401.136, 65.568], ["M9", 401.136, 69.568], ["M9", 401.136, 73.568], ["M9", 395.136, 61.568], ["M9", 395.136, 65.568], ["M9", 395.136, 69.568], ["M9", 395.136, 73.568], ["M9", 389.136, 61.568], ["M9", 389.136, 65.568], ["M9", 389.136, 69.568], ["M9", 389.136, 73.568], ["M9", 41.136, 101.568], ["M9", 41.136, 105.568], ["M9", 41.136, 109.568], ["M9", 41.136, 113.568], ["M9", 35.136, 101.568], ["M9", 35.136, 105.568], ["M9", 35.136, 109.568], ["M9", 35.136, 113.568], ["M9", 29.136, 101.568], ["M9", 29.136, 105.568], ["M9", 29.136, 109.568], ["M9", 29.136, 113.568], ["M9", 119.136, 101.568], ["M9", 119.136, 105.568], ["M9", 119.136, 109.568], ["M9", 119.136, 113.568], ["M9", 113.136, 101.568], ["M9", 113.136, 105.568], ["M9", 113.136, 109.568], ["M9", 113.136, 113.568], ["M9", 107.636, 101.568], ["M9", 107.636, 105.568], ["M9", 107.636, 109.568], ["M9", 107.636, 113.568], ["M9", 202.636, 101.568], ["M9", 202.636, 105.568], ["M9", 202.636, 109.568], ["M9", 202.636, 113.568], ["M9", 197.136, 101.568], ["M9", 197.136, 105.568], ["M9", 197.136, 109.568], ["M9", 197.136, 113.568], ["M9", 191.136, 101.568], ["M9", 191.136, 105.568], ["M9", 191.136, 109.568], ["M9", 191.136, 113.568], ["M9", 281.136, 101.568], ["M9", 281.136, 105.568], ["M9", 281.136, 109.568], ["M9", 281.136, 113.568], ["M9", 275.136, 101.568], ["M9", 275.136, 105.568], ["M9", 275.136, 109.568], ["M9", 275.136, 113.568], ["M9", 269.136, 101.568], ["M9", 269.136, 105.568], ["M9", 269.136, 109.568], ["M9", 269.136, 113.568], ["M9", 359.136, 101.568], ["M9", 359.136, 105.568], ["M9", 359.136, 109.568], ["M9", 359.136, 113.568], ["M9", 353.136, 101.568], ["M9", 353.136, 105.568], ["M9", 353.136, 109.568], ["M9", 353.136, 113.568], ["M9", 347.636, 101.568], ["M9", 347.636, 105.568], ["M9", 347.636, 109.568], ["M9", 347.636, 113.568], ["M9", 82.636, 141.568], ["M9", 82.636, 145.568], ["M9", 82.636, 149.568], ["M9", 82.636, 153.568], ["M9", 77.136, 141.568], ["M9", 77.136, 145.568], ["M9", 77.136, 149.568], ["M9", 77.136, 153.568], ["M9", 71.136, 141.568], ["M9", 71.136, 145.568], ["M9", 71.136, 149.568], ["M9", 71.136, 153.568], ["M9", 161.136, 141.568], ["M9", 161.136, 145.568], ["M9", 161.136, 149.568], ["M9", 161.136, 153.568], ["M9", 155.136, 141.568], ["M9", 155.136, 145.568], ["M9", 155.136, 149.568], ["M9", 155.136, 153.568], ["M9", 149.136, 141.568], ["M9", 149.136, 145.568], ["M9", 149.136, 149.568], ["M9", 149.136, 153.568], ["M9", 239.136, 141.568], ["M9", 239.136, 145.568], ["M9", 239.136, 149.568], ["M9", 239.136, 153.568], ["M9", 233.136, 141.568], ["M9", 233.136, 145.568], ["M9", 233.136, 149.568], ["M9", 233.136, 153.568], ["M9", 227.636, 141.568], ["M9", 227.636, 145.568], ["M9", 227.636, 149.568], ["M9", 227.636, 153.568], ["M9", 322.636, 141.568], ["M9", 322.636, 145.568], ["M9", 322.636, 149.568], ["M9", 322.636, 153.568], ["M9", 317.136, 141.568], ["M9", 317.136, 145.568], ["M9", 317.136, 149.568], ["M9", 317.136, 153.568], ["M9", 311.136, 141.568], ["M9", 311.136, 145.568], ["M9", 311.136, 149.568], ["M9", 311.136, 153.568], ["M9", 401.136, 141.568], ["M9", 401.136, 145.568], ["M9", 401.136, 149.568], ["M9", 401.136, 153.568], ["M9", 395.136, 141.568], ["M9", 395.136, 145.568], ["M9", 395.136, 149.568], ["M9", 395.136, 153.568], ["M9", 389.136, 141.568], ["M9", 389.136, 145.568], ["M9", 389.136, 149.568], ["M9", 389.136, 153.568], ["M9", 41.136, 181.568], ["M9", 41.136, 185.568], ["M9", 41.136, 189.568], ["M9", 41.136, 193.568], ["M9", 35.136, 181.568], ["M9", 35.136, 185.568], ["M9", 35.136, 189.568], ["M9", 35.136, 193.568], ["M9", 29.136, 181.568], ["M9", 29.136, 185.568], ["M9", 29.136, 189.568], ["M9", 29.136, 193.568], ["M9", 119.136, 181.568], ["M9", 119.136, 185.568], ["M9", 119.136, 189.568], ["M9", 119.136, 193.568], ["M9", 113.136, 181.568], ["M9", 113.136, 185.568], ["M9", 113.136, 189.568], ["M9", 113.136, 193.568], ["M9", 107.636, 181.568], ["M9", 107.636, 185.568], ["M9", 107.636, 189.568], ["M9", 107.636, 193.568], ["M9", 202.636, 181.568], ["M9", 202.636, 185.568], ["M9", 202.636, 189.568], ["M9", 202.636, 193.568], ["M9", 197.136, 181.568], ["M9", 197.136, 185.568], ["M9", 197.136, 189.568], ["M9", 197.136, 193.568], ["M9", 191.136, 181.568], ["M9", 191.136, 185.568], ["M9", 191.136, 189.568], ["M9", 191.136, 193.568], ["M9", 281.136, 181.568], ["M9", 281.136, 185.568], ["M9", 281.136, 189.568], ["M9", 281.136, 193.568], ["M9", 275.136, 181.568], ["M9", 275.136, 185.568], ["M9", 275.136, 189.568], ["M9", 275.136, 193.568], ["M9", 269.136, 181.568], ["M9", 269.136, 185.568], ["M9", 269.136, 189.568], ["M9", 269.136, 193.568], ["M9", 359.136, 181.568], ["M9", 359.136, 185.568], ["M9", 359.136, 189.568], ["M9", 359.136, 193.568], ["M9", 353.136, 181.568], ["M9", 353.136, 185.568], ["M9", 353.136, 189.568], ["M9", 353.136, 193.568], ["M9", 347.636, 181.568], ["M9", 347.636, 185.568], ["M9", 347.636, 189.568], ["M9", 347.636, 193.568]]
sources.VSS = [["M9", 80.136, 21.568], ["M9", 80.136, 25.568], ["M9", 80.136, 29.568], ["M9", 80.136, 33.568], ["M9", 74.136, 21.568], ["M9", 74.136, 25.568], ["M9", 74.136, 29.568], ["M9", 74.136, 33.568], ["M9", 68.136, 21.568], ["M9", 68.136, 25.568], ["M9", 68.136, 29.568], ["M9", 68.136, 33.568], ["M9", 158.136, 21.568], ["M9", 158.136, 25.568], ["M9", 158.136, 29.568], ["M9", 158.136, 33.568], ["M9", 152.136, 21.568], ["M9", 152.136, 25.568], ["M9", 152.136, 29.568], ["M9", 152.136, 33.568], ["M9", 242.136, 21.568], ["M9", 242.136, 25.568], ["M9", 242.136, 29.568], ["M9", 242.136, 33.568], ["M9", 236.136, 21.568], ["M9", 236.136, 25.568], ["M9", 236.136, 29.568], ["M9", 236.136, 33.568], ["M9", 230.136, 21.568], ["M9", 230.136, 25.568], ["M9", 230.136, 29.568], ["M9", 230.136, 33.568], ["M9", 320.136, 21.568], ["M9", 320.136, 25.568], ["M9", 320.136, 29.568], ["M9", 320.136, 33.568], ["M9", 314.136, 21.568], ["M9", 314.136, 25.568], ["M9", 314.136, 29.568], ["M9", 314.136, 33.568], ["M9", 308.136, 21.568], ["M9", 308.136, 25.568], ["M9", 308.136, 29.568], ["M9", 308.136, 33.568], ["M9", 398.136, 21.568], ["M9", 398.136, 25.568], ["M9", 398.136, 29.568], ["M9", 398.136, 33.568], ["M9", 392.136, 21.568], ["M9", 392.136, 25.568], ["M9", 392.136, 29.568], ["M9", 392.136, 33.568], ["M9", 387.136, 21.568], ["M9", 387.136, 25.568], ["M9", 387.136, 29.568], ["M9", 387.136, 33.568], ["M9", 38.136, 61.568], ["M9", 38.136, 65.568], ["M9", 38.136, 69.568], ["M9", 38.136, 73.568], ["M9", 32.136, 61.568], ["M9", 32.136, 65.568], ["M9", 32.136, 69.568], ["M9", 32.136, 73.568], ["M9", 27.136, 61.568], ["M9", 27.136, 65.568], ["M9", 27.136, 69.568], ["M9", 27.136, 73.568], ["M9", 122.136, 61.568], ["M9", 122.136, 65.568], ["M9", 122.136, 69.568], ["M9", 122.136, 73.568], ["M9", 116.136, 61.568], ["M9", 116.136, 65.568], ["M9", 116.136, 69.568], ["M9", 116.136, 73.568], ["M9", 110.136, 61.568], ["M9", 110.136, 65.568], ["M9", 110.136, 69.568], ["M9", 110.136, 73.568], ["M9", 200.136, 61.568], ["M9", 200.136, 65.568], ["M9", 200.136, 69.568], ["M9", 200.136, 73.568], ["M9", 194.136, 61.568], ["M9", 194.136, 65.568], ["M9", 194.136, 69.568], ["M9", 194.136, 73.568], ["M9", 188.136, 61.568], ["M9", 188.136, 65.568], ["M9", 188.136, 69.568], ["M9", 188.136, 73.568], ["M9", 278.136, 61.568], ["M9", 278.136, 65.568], ["M9", 278.136, 69.568], ["M9", 278.136, 73.568], ["M9", 272.136, 61.568], ["M9", 272.136, 65.568], ["M9", 272.136, 69.568], ["M9", 272.136, 73.568], ["M9", 267.136, 61.568], ["M9", 267.136, 65.568], ["M9", 267.136, 69.568], ["M9", 267.136, 73.568], ["M9", 362.136, 61.568], ["M9", 362.136, 65.568], ["M9", 362.136, 69.568], ["M9", 362.136, 73.568], ["M9", 356.136, 61.568], ["M9", 356.136, 65.568], ["M9", 356.136, 69.568], ["M9", 356.136, 73.568], ["M9", 350.136, 61.568], ["M9", 350.136, 65.568], ["M9", 350.136, 69.568], ["M9", 350.136, 73.568], ["M9", 80.136, 101.568], ["M9", 80.136, 105.568], ["M9", 80.136, 109.568], ["M9", 80.136, 113.568], ["M9", 74.136, 101.568], ["M9", 74.136, 105.568], ["M9", 74.136, 109.568], ["M9", 74.136, 113.568], ["M9", 68.136, 101.568], ["M9", 68.136, 105.568], ["M9", 68.136, 109.568], ["M9", 68.136, 113.568], ["M9", 158.136, 101.568], ["M9", 158.136, 105.568], ["M9", 158.136, 109.568], ["M9", 158.136, 113.568], ["M9", 152.136, 101.568], ["M9", 152.136, 105.568], ["M9", 152.136, 109.568], ["M9", 152.136, 113.568], ["M9", 242.136, 101.568], ["M9", 242.136, 105.568], ["M9", 242.136, 109.568], ["M9", 242.136, 113.568], ["M9", 236.136, 101.568], ["M9", 236.136, 105.568], ["M9", 236.136, 109.568], ["M9", 236.136, 113.568], ["M9", 230.136, 101.568], ["M9", 230.136, 105.568], ["M9", 230.136, 109.568], ["M9", 230.136, 113.568], ["M9", 320.136, 101.568], ["M9", 320.136, 105.568], ["M9", 320.136, 109.568], ["M9", 320.136, 113.568], ["M9", 314.136, 101.568], ["M9", 314.136, 105.568], ["M9", 314.136, 109.568], ["M9", 314.136, 113.568], ["M9", 308.136, 101.568], ["M9", 308.136, 105.568], ["M9", 308.136, 109.568], ["M9", 308.136, 113.568], ["M9", 398.136, 101.568], ["M9", 398.136, 105.568], ["M9", 398.136, 109.568], ["M9", 398.136, 113.568], ["M9", 392.136, 101.568], ["M9", 392.136, 105.568], ["M9", 392.136, 109.568], ["M9", 392.136, 113.568], ["M9", 387.136, 101.568], ["M9", 387.136, 105.568], ["M9", 387.136, 109.568], ["M9", 387.136, 113.568], ["M9", 38.136, 141.568], ["M9", 38.136, 145.568], ["M9", 38.136, 149.568], ["M9", 38.136, 153.568], ["M9", 32.136, 141.568], ["M9", 32.136, 145.568], ["M9", 32.136, 149.568], ["M9", 32.136, 153.568], ["M9", 27.136, 141.568], ["M9", 27.136, 145.568], ["M9", 27.136, 149.568], ["M9", 27.136, 153.568], ["M9", 122.136, 141.568], ["M9", 122.136, 145.568], ["M9", 122.136, 149.568], ["M9", 122.136, 153.568], ["M9", 116.136, 141.568], ["M9", 116.136, 145.568], ["M9", 116.136, 149.568], ["M9", 116.136, 153.568], ["M9", 110.136, 141.568], ["M9", 110.136, 145.568], ["M9", 110.136, 149.568], ["M9", 110.136, 153.568], ["M9", 200.136, 141.568], ["M9", 200.136, 145.568], ["M9", 200.136, 149.568], ["M9", 200.136, 153.568], ["M9", 194.136, 141.568], ["M9", 194.136, 145.568], ["M9", 194.136, 149.568], ["M9", 194.136, 153.568], ["M9", 188.136, 141.568], ["M9", 188.136, 145.568], ["M9", 188.136, 149.568], ["M9", 188.136, 153.568], ["M9", 278.136, 141.568], ["M9", 278.136, 145.568], ["M9", 278.136, 149.568], ["M9", 278.136, 153.568], ["M9", 272.136, 141.568], ["M9", 272.136, 145.568], ["M9", 272.136, 149.568], ["M9", 272.136, 153.568], ["M9", 267.136, 141.568], ["M9", 267.136, 145.568], ["M9", 267.136, 149.568], ["M9", 267.136, 153.568], ["M9", 362.136, 141.568], ["M9", 362.136, 145.568], ["M9", 362.136, 149.568], ["M9", 362.136, 153.568], ["M9", 356.136, 141.568], ["M9", 356.136, 145.568], ["M9", 356.136, 149.568], ["M9", 356.136, 153.568], ["M9", 350.136, 141.568], ["M9", 350.136, 145.568], ["M9", 350.136, 149.568], ["M9", 350.136, 153.568], ["M9", 80.136, 181.568], ["M9", 80.136, 185.568], ["M9", 80.136, 189.568], ["M9", 80.136, 193.568], ["M9", 74.136, 181.568], ["M9", 74.136, 185.568], ["M9", 74.136, 189.568], ["M9", 74.136, 193.568], ["M9", 68.136, 181.568], ["M9", 68.136, 185.568], ["M9", 68.136, 189.568], ["M9", 68.136, 193.568], ["M9", 158.136, 181.568], ["M9", 158.136, 185.568], ["M9", 158.136, 189.568], ["M9", 158.136, 193.568], ["M9", 152.136, 181.568], ["M9", 152.136, 185.568], ["M9", 152.136, 189.568], ["M9", 152.136, 193.568], ["M9", 242.136, 181.568], ["M9", 242.136, 185.568], ["M9", 242.136, 189.568], ["M9", 242.136, 193.568], ["M9", 236.136, 181.568], ["M9", 236.136, 185.568], ["M9", 236.136, 189.568], ["M9", 236.136, 193.568], ["M9", 230.136, 181.568], ["M9", 230.136, 185.568], ["M9", 230.136, 189.568], ["M9", 230.136, 193.568], ["M9", 320.136, 181.568], ["M9", 320.136, 185.568], ["M9", 320.136, 189.568], ["M9", 320.136, 193.568], ["M9", 314.136, 181.568], ["M9", 314.136, 185.568], ["M9", 314.136, 189.568], ["M9", 314.136, 193.568], ["M9", 308.136, 181.568], ["M9", 308.136, 185.568], ["M9", 308.136, 189.568], ["M9", 308.136, 193.568], ["M9", 398.136, 181.568], ["M9", 398.136, 185.568], ["M9", 398.136, 189.568], ["M9", 398.136, 193.568], ["M9", 392.136, 181.568], ["M9", 392.136, 185.568], ["M9", 392.136, 189.568], ["M9", 392.136, 193.568], ["M9", 387.136, 181.568], ["M9", 387.136, 185.568], ["M9", 387.136, 189.568], ["M9", 387.136, 193.568]]
