# ==============================================================================
# test_pin_trees.tcl  Buffer trees of the scan enable and test mode
# ==============================================================================

# The scan enable and test mode are held by case analysis in both modes, so
# repair never buffers their nets, and its rebuffering stops on the scan
# enable's single driver of thousands of pins (RSZ-2008). After global placement the
# scan enable gets a tree over its placed sinks, and repair then
# runs once with both pins free to size these trees and buffer their wires.

set block [ord::get_db_block]
set db    [ord::get_db]

# Groups the pins into square tiles and cuts each tile into groups of at most
# the fanout, then gives every group a buffer at its centroid on a new net.
proc buffer_level { block master pins tile fanout level } {
  set dbu   [$block getDbUnitsPerMicron]
  set tiles [dict create]
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    dict lappend tiles "[expr { int($x / ($tile * $dbu)) }],[expr { int($y / ($tile * $dbu)) }]" [list $iterm $x $y]
  }

  set inputs {}
  set count  0
  dict for {key members} $tiles {
    for {set start 0} {$start < [llength $members]} {incr start $fanout} {
      set group [lrange $members $start [expr { $start + $fanout - 1 }]]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member iterm x y
        incr sum_x $x
        incr sum_y $y
      }

      set name "scan_enable_${level}_$count"
      set inst [odb::dbInst_create $block $master $name]
      set net  [odb::dbNet_create $block "${name}_net"]
      $inst setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $inst setPlacementStatus PLACED
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm Y] connect $net
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
      lappend inputs [$inst findITerm A]
      incr count
    }
  }
  utl::info FLW 960 "scan enable $level level: $count buffers over [llength $pins] pins"
  return $inputs
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set root_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set flop_pins  {}
set macro_pins {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
    lappend macro_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}

# A slice's scan enable pin carries its whole partition, so each gets a leaf
# of its own and no flop shares that load.
set leaves [concat \
  [buffer_level $block [$db findMaster BUFx4_ASAP7_75t_L]   $flop_pins  20.0   24 leaf] \
  [buffer_level $block [$db findMaster BUFx12f_ASAP7_75t_L] $macro_pins 1000.0 1  block]]

# Trunks serve 120 um tiles, branches gather the trunks, and one root buffer
# takes the branches, so the port drives a single load.
set trunks   [buffer_level $block [$db findMaster BUFx8_ASAP7_75t_L]   $leaves   120.0  8  trunk]
set branches [buffer_level $block [$db findMaster BUFx12f_ASAP7_75t_L] $trunks   1000.0 8  branch]
set roots    [buffer_level $block [$db findMaster BUFx12f_ASAP7_75t_L] $branches 1000.0 32 root]
foreach iterm $roots {
  $iterm connect $root_net
}

# ------------------------------------------------------------------------------
# Repair with the test pins free
# ------------------------------------------------------------------------------

# The top's function mode also holds its scan inputs low, which left their
# wires to chain starts up to 400 um away unbuffered (2.08 ns of slew).
set test_ports [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]
set held_scan_inputs {}
if { [info exists ::env(SCAN_IN_HELD)] && $::env(SCAN_IN_HELD) } {
  set held_scan_inputs [get_ports "$::env(SCAN_IN_PORTS)*"]
}
unset_case_analysis $test_ports
if { [llength $held_scan_inputs] > 0 } {
  unset_case_analysis $held_scan_inputs
}
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
if { [llength $held_scan_inputs] > 0 } {
  set_case_analysis 0 $held_scan_inputs
}
