# ==============================================================================
# post_cts.tcl  Top's step after the clock tree
# ==============================================================================

# The hold repair after the top's tree needs more buffers than the resizer's
# default cap of 20% of the instances. On the mended event queue it stopped
# at that cap (RSZ-0060) with 4,231 hold buffers and -1.65 ps left at FF,
# where the earlier RTL had met its margin with 2,525. The cap is raised for
# the top alone, so the slice keeps the shared step unchanged.
rename repair_timing_helper repair_timing_helper_default
proc repair_timing_helper { args } {
  repair_timing_helper_default -max_buffer_percent 30 {*}$args
}

source $::env(CTS_FINISH_TCL)
