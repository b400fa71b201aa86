# ==============================================================================
# set_rc.tcl  Layer parasitics with clock wires on M5
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um, while the trees run on M5 at 19.
set_wire_rc -clock -layer M5
