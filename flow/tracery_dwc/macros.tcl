# ==============================================================================
# macros.tcl  Slices along the south edge, reference memories in the west
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr { [$core xMin] / double($dbu) }]
set core_right  [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]

# A slice's pins lie on its own M5 tracks, so its origin keeps to the common
# grid of the M5 pitch (0.048) and the site width (0.054). A memory keeps to
# rows and M4 tracks, whose common grid is 2.16 um.
set slice_grid  0.432
set site_width  0.054
set memory_grid 2.160

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

set slices   {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  switch [$master getName] {
    dwc_slice       { lappend slices   [list [$inst getName] $inst] }
    fakeram_256x128 { lappend memories [list [$inst getName] $inst] }
    default         { utl::error FLW 950 "no place planned for macro [$inst getName]" }
  }
}
set slices   [lsort -dictionary -index 0 $slices]
set memories [lsort -dictionary -index 0 $memories]
if { [llength $slices] != 4 || [llength $memories] != 3 } {
  utl::error FLW 951 "expected 4 slices and 3 reference memories, found [llength $slices] and [llength $memories]"
}

proc master_size { inst dbu } {
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# u_slice0 to u_slice3 stand west to east on the south core edge, the last one
# flush with the east core edge, so the top's band runs above all of them.
lassign [master_size [lindex $slices 0 1] $dbu] slice_width slice_height
set slice_pitch [expr { ceil(($slice_width + $::env(SLICE_CHANNEL)) / $slice_grid - 1e-6) * $slice_grid }]
set last_x      [expr { floor(($core_right - $slice_width) / $slice_grid + 1e-6) * $slice_grid }]

set index 0
foreach entry $slices {
  lassign $entry name inst
  set x [expr { $last_x - (3 - $index) * $slice_pitch }]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  $inst setPlacementStatus FIRM
  incr index
}
set channel [expr { $slice_pitch - $slice_width }]

# The channels between slices are open only to the north, and the slices
# leave no routing layer below M7 across them, whose tracks run north and
# south. A repeater that repair puts in a channel was reached only around the
# slices through the band: in top run 7, repair of the scan inputs and of the
# links' outputs left buffers in the channels with up to 316 um of wire and
# 0.94 ns of slew. The rows are therefore cut out of the channels below the
# slices' top, so no cell stands there. (A placement blockage there failed
# the legalizer's row check on the channels' end caps.)
set channel_spans {}
for { set index 0 } { $index < 3 } { incr index } {
  set x0 [expr { round(($last_x - (3 - $index) * $slice_pitch + $slice_width) * $dbu) }]
  lappend channel_spans [list $x0 [expr { $x0 + round($channel * $dbu) }]]
}
set slice_top [expr { round(($core_bottom + $slice_height) * $dbu) }]
set rows_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $slice_top } {
    continue
  }
  set site    [$row getSite]
  set step    [$row getSpacing]
  set name    [$row getName]
  set orient  [$row getOrient]
  set y       [$box yMin]
  set x_start [$box xMin]
  set x_end   [$box xMax]
  set pieces  {}
  set from    $x_start
  foreach span $channel_spans {
    lassign $span c0 c1
    if { $c1 <= $from || $c0 >= $x_end } {
      continue
    }
    lappend pieces [list $from $c0]
    set from $c1
  }
  if { [llength $pieces] == 0 } {
    continue
  }
  lappend pieces [list $from $x_end]
  odb::dbRow_destroy $row
  set piece_index 0
  foreach piece $pieces {
    lassign $piece p0 p1
    # Whole sites only, from the row's own site grid
    set first [expr { $x_start + int(ceil(double($p0 - $x_start) / $step)) * $step }]
    set count [expr { int(floor(double($p1 - $first) / $step)) }]
    if { $count > 0 } {
      odb::dbRow_create $block "${name}_$piece_index" $site $first $y $orient HORIZONTAL $count $step
    }
    incr piece_index
  }
  incr rows_cut
}
utl::info FLW 955 "rows cut at the slice channels: $rows_cut"
utl::info FLW 952 "placed 4 slices from x [format %.3f [expr { $last_x - 3 * $slice_pitch }]] to [format %.3f [expr { $last_x + $slice_width }]] um, channels [format %.3f $channel] um"
if { $channel > 12.0 } {
  utl::error FLW 953 "slice channel of $channel um exceeds 12 um"
}

# ------------------------------------------------------------------------------
# Reference memories
# ------------------------------------------------------------------------------

# The three memories stand upright side by side under the input pins,
# mirrored so that their pins face east toward the encoder logic. A strip
# above them keeps the input register next to its pins.
lassign [master_size [lindex $memories 0 1] $dbu] memory_width memory_height
set memory_pitch [expr { ceil(($memory_width + $::env(MEMORY_CHANNEL)) / $site_width - 1e-6) * $site_width }]
set memory_y [expr { floor(($core_top - $::env(INPUT_STRIP) - $memory_height) / $memory_grid) * $memory_grid }]

set index 0
foreach entry $memories {
  lassign $entry name inst
  set x [expr { $core_left + $index * $memory_pitch }]
  place_macro -macro_name $name -location [list $x $memory_y] -orientation MY
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 954 "placed 3 reference memories at y [format %.3f $memory_y] um, pitch [format %.3f $memory_pitch] um"
