# ==============================================================================
# slice_rc.tcl  Updated layer parasitics of the slice
# ==============================================================================

source $::env(KIT_UPDATE_SET_RC)

# The platform's clock estimate is 51 ohm/um, while the trees run on M5 at 19.
set_wire_rc -clock -layer M5
