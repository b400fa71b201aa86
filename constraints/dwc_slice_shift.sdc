# =============================================================================
# dwc_slice_shift.sdc  Slice constraints, scan shift mode
# =============================================================================

# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift holds the reset bypass and the scan enable on, so the reset pin
# reaches the registers and every chain shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment and variation
# -----------------------------------------------------------------------------

# The slice's timing views are written with the clock port undriven, because
# write_timing_model would count that driver into every arc.
if {[info exists ::timing_view] && $::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The accumulator memory has a typical-only Liberty model, so its delays carry
# twice the design's derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Command, configuration and result ports
# -----------------------------------------------------------------------------

# Commands, configuration accesses and the reset come from repeater registers
# of the top in the north band directly above the slice, and results and read
# data go to such registers. Budgets count
# from the slice's mean clock arrival, and the skew is half of the 100 ps
# allowed across the hierarchy.
#
#   skew, top register against the slice's mean                50
#   clock to output, SDFHx1 LVT into 12 fF at SS, +5%           125
#   clock to output at FF, -5%                                   53
#   wire of up to 60 um between register and slice pin, +5%      15
#   setup of the top register at SS                              50
#   hold of the top register                                  about 0
#
#   input  -max   skew + clock to output + wire   50 + 125 + 15 = 190
#   input  -min   clock to output at FF - skew    53 - 50, taken as 0
#   output -max   skew + wire + setup             50 + 15 + 50, taken as 120
#   output -min   -(skew + hold)                  -50

set command_inputs [get_ports {cmd_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set result_outputs [get_ports {res_valid res_data[*] cfg_rdata[*]}]

set_input_delay  {*}$core_edge -max 190 $command_inputs
set_input_delay  {*}$core_edge -min 0   $command_inputs
set_output_delay {*}$core_edge -max 120 $result_outputs
set_output_delay {*}$core_edge -min -50 $result_outputs

# In shift the reset follows the top's rst_n pin through the scan bypasses
# of the top and the link. The tester's latest change at that pin, 1,000 ps,
# and up to 300 ps of buffered wire across the top give its maximum, and the
# minimum stays at the command inputs' 0.
set_input_delay  {*}$core_edge -max 1300 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0    [get_ports rst_n]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The scan pins connect straight to the top's scan pins, which keep the
# tester's 2,000 ps. Up to 300 ps of buffered wire across the top is added.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_edge -max 2300 $scan_inputs
set_input_delay  {*}$core_edge -min 0    $scan_inputs
set_output_delay {*}$core_edge -max 2300 $scan_outputs
set_output_delay {*}$core_edge -min 0    $scan_outputs
