# ==============================================================================
# clock_balance.tcl  Top register tree delayed to the slices' registers
# ==============================================================================

# A slice's registers see clk at its pin's arrival plus the slice's own
# insertion, which the slice's view does not carry. The top's registers hang
# below clock_top_root, and buffers go in ahead of that root while their mean
# arrival at the slow corner is earlier than the slices' mean by more than
# the window. The slices' side is never delayed, because a buffer ahead of
# both forks drives 140 um of wire and added 87 ps to every slice.

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]

set ::clock_tree_built 1
read_sdc $::env(CTS_SDC)
estimate_parasitics -placement

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Delay buffer ahead of the given input pins, on their common net
proc delay_ahead { name iterms } {
  set block  [ord::get_db_block]
  set input  [[lindex $iterms 0] getNet]
  set anchor [[lindex $iterms 0] getInst]
  set inst   [odb::dbInst_create $block $::delay_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}
set ::delay_master $delay_master

set slice_pins [get_pins u_slice*/clk]
set top_pins   {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if { ![string match u_slice* [get_full_name $pin]] } {
    lappend top_pins $pin
  }
}

for { set step 0 } { $step < $::env(CLOCK_BALANCE_STEPS) } { incr step } {
  set slice_mean [expr { [mean_arrival $slice_pins] + $::env(SLICE_CLOCK_INSERTION) }]
  set top_mean   [mean_arrival $top_pins]
  set gap        [expr { $slice_mean - $top_mean }]
  utl::info FLW 985 [format "balance step %d: slice registers %.1f ps, top registers %.1f ps" $step $slice_mean $top_mean]
  if { $gap <= $::env(CLOCK_BALANCE_WINDOW) } {
    break
  }
  delay_ahead "clock_top_delay_$step" [list [[$block findInst clock_top_root] findITerm A]]
  estimate_parasitics -placement
}
if { abs($gap) > $::env(CLOCK_BALANCE_WINDOW) } {
  utl::warn FLW 986 [format "top and slice registers still %.1f ps apart" $gap]
}
