# ==============================================================================
# tapcell.tcl  Well taps and end caps by the kit's rule
# ==============================================================================

# Every row, including the short rows beside the memories, starts and ends on
# a tap used as end cap, so no cell is more than half the tap distance from a
# tap along either of its wells.
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# Short rows
set block [ord::get_db_block]
set shortest ""
foreach row [$block getRows] {
  set width [expr { [[$row getBBox] dx] / double([$block getDbUnitsPerMicron]) }]
  if { $shortest == "" || $width < $shortest } {
    set shortest $width
  }
}
utl::info FLW 930 "[llength [$block getRows]] rows after the memory cuts, shortest $shortest um"
