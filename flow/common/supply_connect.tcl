# ==============================================================================
# supply_connect.tcl  Supply pins of cells added after the grid
# ==============================================================================

# Port buffers and repair cells come after the power grid's global_connect,
# so their supply pins are joined here from the rules kept in the database.
global_connect
