# ==============================================================================
# cts_finish.tcl  Memory clocks on the register tree, then repair
# ==============================================================================

set block [ord::get_db_block]

# Leaf nets below a clock net, through the tree builder's buffers
proc tree_leaves { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set sinks 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match clkbuf_* [$inst getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } else {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# ------------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------------

# Each memory clock gate is sized up, moved beside its memory clock pin and
# fed from the register tree a few levels above the nearest leaf. A leaf
# loaded with memory clock pins clocked the memory 70 ps after its registers,
# while the earlier tap gives the read path some margin.
set gate_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_GATE)]

foreach entry $::memory_clock_gates {
  lassign $entry gate_name net_name inst_name pin_name
  set gate  [$block findInst $gate_name]
  set root  [$block findNet $net_name]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]

  # Nearest leaf, or the root itself where no tree was built
  set best     $root
  set best_far -1
  foreach leaf [tree_leaves $root] {
    set driver [net_driver $leaf]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set far [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_far < 0 || $far < $best_far } {
      set best     $leaf
      set best_far $far
    }
  }

  # Up the tree by the set number of levels
  set tap $best
  for { set level 0 } { $level < $::env(MEMORY_CLOCK_LIFT) } { incr level } {
    set driver [net_driver $tap]
    if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
      break
    }
    set tap [[[$driver getInst] findITerm A] getNet]
  }

  $gate swapMaster $gate_master
  $gate setLocation [expr { round($pin_x) }] [expr { round($pin_y) }]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $tap
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  utl::info FLW 972 "$inst_name/$pin_name clock from [$tap getName] through $gate_name"
}
global_connect

# The top's own registers are then delayed to meet the slices' registers.
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  source $::env(CLOCK_BALANCE_TCL)
}

# ------------------------------------------------------------------------------
# Timing repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the SDC takes from
# the tree once it is built.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
