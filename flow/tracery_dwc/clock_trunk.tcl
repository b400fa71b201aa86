# ==============================================================================
# clock_trunk.tcl  Core clock trunk from the corner pin to the slice taps
# ==============================================================================

# The trunk is placed by hand ahead of the tree builder: from the clk pin at
# the south-west corner east along the south edge to the west column's
# channel, north to the band, then east to the band's middle, where a
# balanced fork of two levels reaches a tap above each slice's clk pin. The
# middle node also feeds the root of the top's own register tree, which the
# tree builder makes (clock_tree_synthesis -clk_nets), and which is delayed
# after the tree to meet the slices' registers (clock_balance.tcl).

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set spacing      $::env(TRUNK_SPACING)
set clock_port   [$block findBTerm clk]
set clock_net    [$clock_port getNet]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# ------------------------------------------------------------------------------
# Landmarks by query
# ------------------------------------------------------------------------------

set slice_pins {}
set memory_right 0.0
set slice_left   1e9
set slice_top    0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if { $master == "dwc_slice" } {
    set pin [$inst findITerm clk]
    lappend slice_pins [list [$inst getName] $pin [um [[$pin getBBox] xCenter]] [um [[$pin getBBox] yCenter]]]
    set slice_left [expr { min($slice_left, [um [$box xMin]]) }]
    set slice_top  [expr { max($slice_top, [um [$box yMax]]) }]
  } elseif { [string match $::env(MEMORY_MASTERS) $master] } {
    set memory_right [expr { max($memory_right, [um [$box xMax]]) }]
  }
}
set slice_pins [lsort -dictionary -index 0 $slice_pins]
if { [llength $slice_pins] != 4 } {
  utl::error FLW 980 "expected 4 slice clock pins, found [llength $slice_pins]"
}

set port_box [$clock_port getBBox]
set port_x   [um [$port_box xCenter]]
set port_y   [expr { [um [$core yMin]] + 1.0 }]
set column_x [expr { ($memory_right + $slice_left) / 2.0 }]
set band_y   [expr { ($slice_top + [um [$core yMax]]) / 2.0 }]
set pin_x    [lmap entry $slice_pins { lindex $entry 2 }]
set middle_x [expr { ([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0 }]
set fork_x   [list [expr { ([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0 }] \
                   [expr { ([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0 }]]
set tap_y    [expr { $slice_top + $::env(TRUNK_TAP_RISE) }]

# ------------------------------------------------------------------------------
# Buffers and nets
# ------------------------------------------------------------------------------

# One placed buffer driving a new net, on the given input net
proc trunk_buffer { name x y input_net } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set inst   [odb::dbInst_create $block $::trunk_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  lappend ::trunk_buffers $name
  return $output
}
set ::trunk_master $trunk_master
set ::trunk_buffers {}

# Sinks move off the port's net first, so that it drives only the trunk.
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# Points along the route, a buffer at every spacing
set route [list [list $port_x $port_y] [list $column_x $port_y] \
                [list $column_x $band_y] [list $middle_x $band_y]]
set net   $clock_net
set index 0
set along 0.0
for { set leg 0 } { $leg < [llength $route] - 1 } { incr leg } {
  lassign [lindex $route $leg] x0 y0
  lassign [lindex $route [expr { $leg + 1 }]] x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  while { $along < $length - 1e-6 } {
    set fraction [expr { $along / $length }]
    set net [trunk_buffer "clock_trunk_$index" \
               [expr { $x0 + $fraction * ($x1 - $x0) }] [expr { $y0 + $fraction * ($y1 - $y0) }] $net]
    incr index
    set along [expr { $along + $spacing }]
  }
  set along [expr { $along - $length }]
}
set middle_net [trunk_buffer clock_trunk_middle $middle_x $band_y $net]

# Balanced fork and taps
set tap_nets {}
for { set side 0 } { $side < 2 } { incr side } {
  set fork_net [trunk_buffer "clock_fork_$side" [lindex $fork_x $side] $band_y $middle_net]
  for { set k 0 } { $k < 2 } { incr k } {
    lassign [lindex $slice_pins [expr { 2 * $side + $k }]] name pin x y
    set tap_net [trunk_buffer "clock_tap_$name" $x $tap_y $fork_net]
    $pin connect $tap_net
    lappend tap_nets $tap_net
  }
}

# Root of the top's own register tree
set top_root [trunk_buffer clock_top_root $middle_x [expr { $band_y - 2.0 }] $middle_net]
foreach iterm $sinks {
  if { [[[$iterm getInst] getMaster] getName] != "dwc_slice" } {
    $iterm connect $top_root
  }
}

# Memory clock gates held off the port's net go to the top's tree.
set ::memory_clock_gates [lmap entry $::memory_clock_gates {
  lassign $entry gate_name net_name inst_name pin_name
  if { $net_name == [$clock_net getName] } {
    set net_name [$top_root getName]
  }
  list $gate_name $net_name $inst_name $pin_name
}]

# The trunk nets take twice the spacing on every routing layer and three
# times the width on M6 and M7, where the router keeps the top's clock nets
# (grt_layers.tcl). An even multiple of the M6 width breaks M6.W.3, and a
# wider rule below M6 broke the rectangle-only rule of M4 and M5 at the pin
# stacks.
create_ndr -name clock_trunk_rule -spacing {M2:M7 *2} -width {M6:M7 *3}
assign_ndr -ndr clock_trunk_rule -net [$clock_net getName]
foreach name $::trunk_buffers {
  if { $name != "clock_top_root" } {
    assign_ndr -ndr clock_trunk_rule -net ${name}_net
  }
}

utl::info FLW 981 "clock trunk: [llength $::trunk_buffers] buffers, column x [format %.1f $column_x] um, band y [format %.1f $band_y] um, middle x [format %.1f $middle_x] um"

# ------------------------------------------------------------------------------
# Tree builder's nets
# ------------------------------------------------------------------------------

# The builder works only below the top's root, on pclk, and on the gated
# nets behind clock gates; the trunk and the taps are left as placed.
set memory_gates [lmap entry $::memory_clock_gates { lindex $entry 0 }]
set tree_nets [list [$top_root getName] [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $memory_gates [$inst getName]] < 0 } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Leaves route on M2 and M3. Clusters 30 um wide detoured there to 136 um of
# wire and 142 ps of clock slew at TT, so the leaves are kept narrower.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
                          -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 982 "tree builder nets: [llength $tree_nets]"
