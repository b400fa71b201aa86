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

# ------------------------------------------------------------------------------
# Top tree: registers on upper nets, and the gated branches
# ------------------------------------------------------------------------------

set top_root_net [[[$block findInst clock_top_root] findITerm Y] getNet]

# Nets of a tree from its root through the tree builder's buffers, with the
# parent net of each
proc tree_parents { root } {
  set parents [dict create [$root getName] ""]
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match clkbuf_* [$inst getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" && ![dict exists $parents [$output getName]] } {
          dict set parents [$output getName] [$net getName]
          lappend pending $output
        }
      }
    }
  }
  return $parents
}

proc drives_buffers { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}

proc sink_iterms { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_pin { iterm } {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The nearest net of the given list, by its driver's place
proc nearest_net { nets x y } {
  set block [ord::get_db_block]
  set best ""
  set best_far -1
  foreach name $nets {
    set driver [net_driver [$block findNet $name]]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best_far < 0 || $far < $best_far } {
      set best $name
      set best_far $far
    }
  }
  return $best
}

proc net_arrival { net } {
  set driver [net_driver $net]
  set pin [iterm_pin $driver]
  return [get_property $pin arrival_max_rise]
}

set parents [tree_parents $top_root_net]
# Leaves are the nets that drive registers and no buffer. Nets that drive
# only clock gates are left out: the builder gathers the gates on a sparse
# tree of their own, whose leaf reached gates 220 um apart in top run 6.
proc register_sinks { net } {
  set sinks {}
  foreach iterm [sink_iterms $net] {
    if { ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set leaf_nets {}
dict for {name parent} $parents {
  set net [$block findNet $name]
  if { ![drives_buffers $net] && [llength [register_sinks $net]] > 0 } {
    lappend leaf_nets $name
  }
}

# The tree builder leaves a few registers on nets that also drive its
# buffers. One such net in top run 6 reached a register 80 um away and gave
# its pins 77.5 ps of clock slew at TT, and those registers were the earliest
# of the top (489 ps against 610). Each goes to its nearest leaf.
set moved 0
dict for {name parent} $parents {
  set net [$block findNet $name]
  if { ![drives_buffers $net] } {
    continue
  }
  foreach iterm [register_sinks $net] {
    lassign [[$iterm getInst] getLocation] x y
    set leaf [$block findNet [nearest_net $leaf_nets $x $y]]
    $iterm disconnect
    $iterm connect $leaf
    incr moved
  }
}
utl::info FLW 987 "registers moved from upper tree nets to leaves: $moved"

# Clustering ignores the memories, and one leaf in the west column gathered 31
# registers on both sides of a memory, 43 um apart, whose wire ran round the
# memory to 254 ps of clock slew at TT (top run 7). A register farther from
# its leaf's buffer than the cluster diameter goes to a leaf whose buffer is
# at least 10 um nearer, while that leaf has fewer than 32 sinks.
proc iterm_distance { iterm net } {
  lassign [[$iterm getInst] getLocation] x y
  lassign [[[net_driver $net] getInst] getLocation] dx dy
  return [expr { (abs($x - $dx) + abs($y - $dy)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
set far_moved 0
foreach name $leaf_nets {
  set net [$block findNet $name]
  foreach iterm [register_sinks $net] {
    set far [iterm_distance $iterm $net]
    if { $far <= $::env(CTS_CLUSTER_DIAMETER) } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest [$block findNet [nearest_net $leaf_nets $x $y]]
    if { [$nearest getName] == $name || [llength [sink_iterms $nearest]] >= 32 } {
      continue
    }
    if { [iterm_distance $iterm $nearest] < $far - 10.0 } {
      $iterm disconnect
      $iterm connect $nearest
      incr far_moved
    }
  }
}
utl::info FLW 990 "registers moved to a nearer leaf: $far_moved"
estimate_parasitics -placement

# Registers behind a clock gate come later than those on the leaves by the
# gate and the gated tree, 120 ps for the gather's slots in top run 6, as the
# tree builder does not balance gated branches when given a list of nets.
# Each logic clock gate is fed from the net on the path from its nearest leaf
# to the root whose arrival, plus the gate's own delay to its registers,
# comes nearest the mean of the registers on the leaves. The memory clock
# gates keep their place beside the memories (cts_finish.tcl).
set memory_gates [lmap entry $::memory_clock_gates { lindex $entry 0 }]
set gates {}
dict for {name parent} $parents {
  foreach iterm [sink_iterms [$block findNet $name]] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $memory_gates [$inst getName]] < 0 } {
      lappend gates $inst
    }
  }
}

proc gated_pins { gate } {
  set pins {}
  foreach {name parent} [tree_parents [[$gate findITerm GCLK] getNet]] {
    foreach iterm [sink_iterms [[ord::get_db_block] findNet $name]] {
      lappend pins [iterm_pin $iterm]
    }
  }
  return $pins
}

proc leaf_mean { leaf_nets } {
  set pins {}
  foreach name $leaf_nets {
    foreach iterm [register_sinks [[ord::get_db_block] findNet $name]] {
      lappend pins [iterm_pin $iterm]
    }
  }
  return [mean_arrival $pins]
}

for { set pass 0 } { $pass < 2 } { incr pass } {
  set target [leaf_mean $leaf_nets]
  set changed 0
  foreach gate $gates {
    set clock_iterm [$gate findITerm CLK]
    set offset [expr { [mean_arrival [gated_pins $gate]] - [get_property [iterm_pin $clock_iterm] arrival_max_rise] }]
    lassign [$gate getLocation] x y
    set best ""
    set best_miss -1
    set name [nearest_net $leaf_nets $x $y]
    while { $name != "" } {
      set miss [expr { abs([net_arrival [$block findNet $name]] + $offset - $target) }]
      if { $best_miss < 0 || $miss < $best_miss } {
        set best $name
        set best_miss $miss
      }
      set name [dict get $parents $name]
    }
    if { $best != "" && $best != [[$clock_iterm getNet] getName] } {
      $clock_iterm disconnect
      $clock_iterm connect [$block findNet $best]
      incr changed
    }
    utl::info FLW 988 [format "pass %d: %s fed from %s, gated registers expected %.1f ps from the leaves' mean" \
                         $pass [$gate getName] $best $best_miss]
  }
  estimate_parasitics -placement
  if { $changed == 0 } {
    break
  }
}

# Buffers of the gates' own tree that now drive nothing are taken out.
set removed 1
set buffers_removed 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" || [llength [$output getITerms]] == 1 } {
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
      set removed 1
      incr buffers_removed
    }
  }
}
utl::info FLW 989 "clock buffers left without loads and removed: $buffers_removed"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Top tree against the slices
# ------------------------------------------------------------------------------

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
