# ==============================================================================
# pre_cts.tcl  Scan port buffers, memory clock pins off, then the trunk
# ==============================================================================

source $::env(TOP_FLOW_DIR)/scan_port_buffers.tcl

source $::env(FLOW_COMMON)/cts_prepare.tcl
source $::env(TOP_FLOW_DIR)/clock_trunk.tcl
