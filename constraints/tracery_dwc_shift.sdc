# =============================================================================
# tracery_dwc_shift.sdc  Top constraints, scan shift mode
# =============================================================================

# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift holds the reset bypass and the scan enable on, so the raw resets
# reach the registers and every chain shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment and variation
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The reference memory has a typical-only Liberty model, so its delays carry
# twice the design's derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------

# The tester holds the functional ports during shift and gives every port the
# scan pins' 2,000 ps.
set core_inputs  [get_ports {in_data[*] in_last in_valid out_ready}]
set core_outputs [get_ports {in_ready out_data[*] out_last out_valid}]
set apb_inputs   [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs  [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]

set_input_delay  {*}$core_edge -max 2000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

set_input_delay  {*}$apb_edge  -max 2000 $apb_inputs
set_input_delay  {*}$apb_edge  -min 0    $apb_inputs
set_output_delay {*}$apb_edge  -max 2000 $apb_outputs
set_output_delay {*}$apb_edge  -min 0    $apb_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Each chain runs on one clock, so a scan port is timed against the clock of
# the register that its chain starts or ends on. Ports of chains that are not
# stitched yet drive or read nothing and stay on clk.
proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
        if {[$end is_top_level_port]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
            if {[get_property $pin is_clock]} {
                return [get_property [lindex [get_property $pin clocks] 0] name]
            }
        }
    }
    return clk
}

foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set edge $core_edge
    if {[chain_clock $port] eq "pclk"} {
        set edge $apb_edge
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay  {*}$edge -max 2000 $port
        set_input_delay  {*}$edge -min 0    $port
    } else {
        set_output_delay {*}$edge -max 2000 $port
        set_output_delay {*}$edge -min 0    $port
    }
}

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Through the scan bypass a reset pin reaches every register of its domain,
# the slices' reset pins and, through the output masks, in_ready and
# out_valid. The tester changes each reset in a window after an edge of its
# own clock at the shift period, so these paths are timed in this mode. The
# window opens late enough to keep hold at the registers nearest the pins.
set_input_delay {*}$core_edge -max 1000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 500  [get_ports rst_n]
set_input_delay {*}$apb_edge  -max 1000 [get_ports presetn]
set_input_delay {*}$apb_edge  -min 500  [get_ports presetn]

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------

# Signals cross between clk and pclk only through two-flop synchronizers, and
# the bridge holds its data until the synchronized acknowledge returns. One
# core period from launch to capture keeps that data ahead of its request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] \
    -comment "synchronized or held crossing from clk to pclk"
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] \
    -comment "synchronized or held crossing from pclk to clk"

# The two clocks have no fixed phase, so a hold check between their edges
# means nothing, and the bound above covers these paths.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk] \
    -comment "no phase between the clocks, bounded by set_max_delay"
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] \
    -comment "no phase between the clocks, bounded by set_max_delay"

# rst_n reaches the pclk domain only at the first stage of the CORE_RESET
# synchronizer, through the bypass in u_core_reset. The tester's window
# counts from the clk registers' mean arrival, so no bound of one core
# period from the pin can hold there, and the synchronizer takes the change
# asynchronously in any case. Its data check is therefore disabled in this
# mode. In func the pin to that block's first stage and the block's output
# to the synchronizer are each bounded to 1,000 ps.
set_disable_timing -from CLK -to D [get_cells u_regfile/u_core_reset_sync/stage1*]
