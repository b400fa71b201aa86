# ==============================================================================
# grt_layers.tcl  Top clock nets kept on M6 and M7
# ==============================================================================

# The trunk spans about 570 um to the far slice. On M5 it reads about
# 0.55 ps/um at SS, which overruns the 250 ps trunk budget, so the top's
# clock nets are routed on the two upper layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# Function mode holds the scan inputs low, so the repair that follows global
# routing would not see their nets, and in top run 7 they kept up to 0.94 ns
# of slew from the routes around the slices. The case analysis is lifted for
# this stage's repair, which then reads their global routes; the inputs carry
# no port budget in function mode, so only slew and load are repaired.
unset_case_analysis [get_ports "$::env(SCAN_IN_PORTS)*"]
