# ==============================================================================
# wide_keepout.tcl  Routing keep-outs beside wide wires of non-default rules
# ==============================================================================

# The clock trunk is three times the minimum width on M6 and M7, where the
# kit's spacing table asks 0.072 um from a wire wider than 0.033 um, against
# 0.032 um otherwise. With the trunk held fixed, the incremental detailed
# router of top repair run 2 routed 24 new wire segments on M6 and M7 too
# close to it (sign-off's routing check, with the kit's spacing table), while
# it reported no violation. Before such a route, each wide segment gets an
# obstruction on its layer, widened on every side by the table's spacing for
# its width, so that a wire that keeps even the minimum spacing from the
# obstruction keeps more than the table's from the trunk. On M6 that closes
# the two tracks on either side of the trunk, which the table closes too. The
# router checks no rule between two fixed shapes, so the obstruction over
# the fixed trunk is no violation. The obstructions are taken away after the
# route. On the database of top repair run 2, the 49 keep-outs of its wide
# segments hold all 24 of sign-off's markers.

# Segments of a net's wire on the given layers, as {layer x1 y1 x2 y2}
# rectangles of the rule's width
proc wide_segments { net widths } {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set have_point 0
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set have_point 0
      }
      4 - 5 {
        set point [lrange [expr { $op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext] }] 0 1]
        lassign $point x y
        if { $have_point && [dict exists $widths $layer] && ($x != $last_x || $y != $last_y) } {
          set half [expr { [dict get $widths $layer] / 2 }]
          lappend segments [list $layer \
                              [expr { min($x, $last_x) - $half }] [expr { min($y, $last_y) - $half }] \
                              [expr { max($x, $last_x) + $half }] [expr { max($y, $last_y) + $half }]]
        }
        set last_x $x
        set last_y $y
        set have_point 1
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  $decoder -delete
  return $segments
}

# Obstructions beside every wide segment of the block's routed nets. Returns
# the obstructions made.
proc add_wide_keepouts { block } {
  set tech [[$block getDataBase] getTech]
  set obstructions {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule == "NULL" || [$net getWire] == "NULL" } {
      continue
    }
    set widths [dict create]
    set margins [dict create]
    foreach layer [$tech getLayers] {
      if { [$layer getType] != "ROUTING" } {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if { $layer_rule == "NULL" } {
        continue
      }
      set width [$layer_rule getWidth]
      if { $width > [$layer getWidth] } {
        set margin [$layer getSpacing $width 0]
        if { $margin > 0 } {
          dict set widths [$layer getName] $width
          dict set margins [$layer getName] $margin
        }
      }
    }
    foreach segment [wide_segments $net $widths] {
      lassign $segment layer_name x1 y1 x2 y2
      set margin [dict get $margins $layer_name]
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
                              [expr { $x1 - $margin }] [expr { $y1 - $margin }] \
                              [expr { $x2 + $margin }] [expr { $y2 + $margin }]]
    }
  }
  return $obstructions
}

# The slice's abstract draws its obstruction to the outline on M1 to M4 and
# M6, and stops it 0.54 um inside on M5 and M7, where the slice has pins. The
# top's router then runs M5 wires on the track just outside the slice's west
# and east edges, and a jog onto such a track puts the M4 end of its via
# 0.013 um from the M4 obstruction: top run 10 held that mark on net10038
# beside u_slice0 through its last 50 passes, the router only moving it up
# and down the edge. Before such a route, each edge of a block along which a
# layer's tracks run, and where the partition's obstruction on that layer stops
# inside the outline, gets an obstruction on that layer outside the edge,
# two of the layer's pitches wide, so that no wire runs on the two tracks
# nearest it. Returns the obstructions made.
proc add_block_edge_keepouts { block master_names } {
  set tech [[$block getDataBase] getTech]
  set obstructions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] ni $master_names } {
      continue
    }
    if { [$inst getOrient] != "R0" } {
      utl::error FLW 999 "[$inst getName] stands in [$inst getOrient], and edge keep-outs are drawn for R0 only"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    # The extent of the master's obstruction on each layer, placed
    set reach [dict create]
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
        continue
      }
      set rect [list [expr { $x1 + [$obstruction xMin] }] [expr { $y1 + [$obstruction yMin] }] \
                     [expr { $x1 + [$obstruction xMax] }] [expr { $y1 + [$obstruction yMax] }]]
      set name [$layer getName]
      if { [dict exists $reach $name] } {
        lassign [dict get $reach $name] a b c d
        lassign $rect e f g h
        set rect [list [expr { min($a, $e) }] [expr { min($b, $f) }] [expr { max($c, $g) }] [expr { max($d, $h) }]]
      }
      dict set reach $name $rect
    }
    dict for {name extent} $reach {
      lassign $extent ox1 oy1 ox2 oy2
      set layer [$tech findLayer $name]
      set band [expr { 2 * [$layer getPitch] }]
      if { [$layer getDirection] == "VERTICAL" } {
        if { $ox1 > $x1 } {
          lappend obstructions [odb::dbObstruction_create $block $layer [expr { $x1 - $band }] $y1 $x1 $y2]
        }
        if { $ox2 < $x2 } {
          lappend obstructions [odb::dbObstruction_create $block $layer $x2 $y1 [expr { $x2 + $band }] $y2]
        }
      } else {
        if { $oy1 > $y1 } {
          lappend obstructions [odb::dbObstruction_create $block $layer $x1 [expr { $y1 - $band }] $x2 $y1]
        }
        if { $oy2 < $y2 } {
          lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y2 $x2 [expr { $y2 + $band }]]
        }
      }
    }
  }
  return $obstructions
}

proc remove_keepouts { obstructions } {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
