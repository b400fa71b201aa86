# ==============================================================================
# check_grid.tcl  Supply connectivity after the power grid
# ==============================================================================

# Standard cells are not placed yet, so only the grid, the taps and the
# memories are held to it here.
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    check_power_grid -net [$net getName] -floorplanning
  }
}
