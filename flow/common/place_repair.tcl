# ==============================================================================
# place_repair.tcl  Setup repair on the global placement
# ==============================================================================

# The stock place stage only repairs slew and load, so the scan flops' extra
# setup and the wires are first repaired here, ahead of legalization.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max -digits 1
report_tns -digits 1
