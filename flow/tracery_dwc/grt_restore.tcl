# ==============================================================================
# grt_restore.tcl  Function mode's case analysis put back after global routing
# ==============================================================================

# The stage before this hook lifted the case analysis of the scan inputs so
# that its repair read their nets (grt_layers.tcl). The constraints that the
# stage writes for the later stages must hold function mode again, as the
# project's function SDC gives it.
set_case_analysis 0 [get_ports "$::env(SCAN_IN_PORTS)*"]
