# ==============================================================================
# top_rc.tcl  Updated layer parasitics of the top
# ==============================================================================

source $::env(KIT_UPDATE_SET_RC)

# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the top's straps there. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# The top's clock nets are routed on M6 and M7.
set_wire_rc -clock -layer M6
