# ==============================================================================
# macros.tcl  Accumulator memories in two columns, pins to the centre
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height 0.270

set core_left   [expr { [$core xMin] / double($dbu) }]
set core_right  [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]

# ------------------------------------------------------------------------------
# Memories by query
# ------------------------------------------------------------------------------

set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend memories [list [$inst getName] $inst]
  }
}
set memories [lsort -dictionary -index 0 $memories]
if { [llength $memories] != 9 } {
  utl::error FLW 920 "expected 9 accumulator memories, found [llength $memories]"
}

set master [[lindex $memories 0 1] getMaster]
set memory_width  [expr { [$master getWidth] / double($dbu) }]
set memory_height [expr { [$master getHeight] / double($dbu) }]

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# Memories stand a whole number of rows apart, at least MACRO_GAP, and both
# columns start at the south core edge. place_macro then snaps each one to
# the M4 pin tracks. The west column is mirrored so that its pins face the
# centre like the east column's.
set pitch_rows [expr { int(ceil(($memory_height + $::env(MACRO_GAP)) / $row_height - 1e-6)) }]
set pitch      [expr { $pitch_rows * $row_height }]

set west_x $core_left
set east_x [expr { $core_right - $memory_width }]

set index 0
foreach entry $memories {
  lassign $entry name inst
  if { $index < 5 } {
    set x $west_x
    set y [expr { $core_bottom + $index * $pitch }]
    set orientation MY
  } else {
    set x $east_x
    set y [expr { $core_bottom + ($index - 5) * $pitch }]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr index
}

utl::info FLW 921 "placed 9 memories, column pitch $pitch um, west x $west_x, east x $east_x"
