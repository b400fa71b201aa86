# ==============================================================================
# top_eco_clock.tcl  Kit-update ECO of the top, led by two clock steps
# ==============================================================================

# This script runs the kit-update repair (eco.tcl) unchanged, and adds two
# steps at its start. As in port_clock.tcl, they hook the repair's first
# global_route -start_incremental, and every arrival and slew they use is
# read before any change.
#
# Stream registers. The project's clock report holds each stream group's
# registers within 50 ps of the group's mean arrival (the sign-off command's
# bound on port registers). On the frozen top the output stream's latest
# register, u_input_reset/stage2 (a reset synchronizer stage that drives
# in_ready), sits on a 32-load leaf of the tree's latest branch, 50.0 ps
# after its group's mean at SS, and the kit update's wire capacitance took
# it to 51.3 ps on top ECO run 3. Each stream register farther than
# ECO_STREAM_FAR_PS from its group's mean moves to the nearest leaf of the
# same clock whose registers see the clock within ECO_STREAM_WINDOW_PS of
# that mean, if one lies within ECO_STREAM_REACH_UM; the repair that follows
# mends any hold the move costs. The groups are those of the clock report:
# registers that the stream inputs reach, and registers that reach the
# stream outputs.
#
# Clock slew. The sign-off command holds every clock pin to 60 ps of slew at
# TT. On the frozen top the worst clock pin, g_link[0].u_link/result_data[26],
# sees 56.7 ps at TT and 66.9 ps at SS at the end of a 22-load leaf, and the
# kit update took it to 60.3 ps at TT on top ECO run 3. The session times SS
# and FF only, so the limit is held at SS: each buffer that drives a clock
# net with a register clock pin slower than ECO_CLOCK_SLEW_SS_PS at SS takes
# the next larger buffer of its family (BUFx4, BUFx8, BUFx12f, BUFx16f),
# which the repair then legalizes and routes. The bound is 62 ps: the TT
# limit over the ratio of TT to SS slew on that pin (0.85) gives 70.6 ps,
# less 8.6 ps of margin.

proc stream_registers { ports direction } {
  set registers [dict create]
  if { $direction == "from" } {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell == "" } {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if { $clock_pin == "" } {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
      continue
    }
    dict set registers [get_full_name $cell] [list $arrival [sta::sta_to_db_inst $cell]]
  }
  return $registers
}

# Leaves of the clock: nets driven by a buffer that clock registers, with the
# mean arrival at those registers' clock pins and the driver's place
proc clock_leaves { block } {
  array set sum {}
  array set count {}
  array set handle {}
  foreach pin [all_registers -clock [get_clocks $::env(ECO_STREAM_CLOCK)] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" || ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
      continue
    }
    set name [get_full_name $net]
    if { ![info exists sum($name)] } {
      set sum($name) 0.0
      set count($name) 0
      set handle($name) [sta::sta_to_db_net $net]
    }
    set sum($name) [expr { $sum($name) + $arrival }]
    incr count($name)
  }
  set leaves {}
  foreach name [array names sum] {
    set net $handle($name)
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    lassign [$driver getLocation] x y
    lappend leaves [list $net [expr { $sum($name) / $count($name) }] $x $y]
  }
  return $leaves
}

proc stream_register_step { block } {
  set far $::env(ECO_STREAM_FAR_PS)
  set window $::env(ECO_STREAM_WINDOW_PS)
  set reach [expr { $::env(ECO_STREAM_REACH_UM) * [$block getDbUnitsPerMicron] }]
  set microns [$block getDbUnitsPerMicron]
  set groups [list \
    "input stream" [stream_registers [get_ports {in_data[*] in_last in_valid out_ready}] from] \
    "output stream" [stream_registers [get_ports {out_data[*] out_last out_valid in_ready}] to]]
  set leaves [clock_leaves $block]
  set moves {}
  foreach {group registers} $groups {
    set count [dict size $registers]
    if { $count == 0 } {
      utl::error FLW 931 "no $group register found"
    }
    set sum 0.0
    dict for {name entry} $registers {
      set sum [expr { $sum + [lindex $entry 0] }]
    }
    set mean [expr { $sum / $count }]
    utl::info FLW 932 [format "%s: %d registers, mean clock arrival %.1f ps" $group $count $mean]
    dict for {name entry} $registers {
      lassign $entry arrival inst
      if { abs($arrival - $mean) <= $far } {
        continue
      }
      set clock_iterm [$inst findITerm CLK]
      set current [$clock_iterm getNet]
      lassign [$inst getLocation] x y
      set best ""
      set best_distance $reach
      foreach leaf $leaves {
        lassign $leaf net leaf_arrival leaf_x leaf_y
        if { $net == $current || abs($leaf_arrival - $mean) > $window } {
          continue
        }
        set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        if { $distance <= $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
      if { $best == "" } {
        utl::warn FLW 933 [format "%s: %s at %.1f ps, %.1f ps from the mean, has no leaf within reach" \
                             $name $group $arrival [expr { $arrival - $mean }]]
        continue
      }
      lappend moves [list $name $group $arrival $mean $clock_iterm $current $best $best_distance]
    }
  }
  foreach move $moves {
    lassign $move name group arrival mean clock_iterm current best distance
    lassign $best net leaf_arrival
    $clock_iterm disconnect
    $clock_iterm connect $net
    utl::info FLW 934 [format "%s: %s at %.1f ps, %.1f ps from the mean %.1f ps; moved from %s to %s (registers at %.1f ps, driver %.1f um away)" \
                         $name $group $arrival [expr { $arrival - $mean }] $mean \
                         [$current getName] [$net getName] $leaf_arrival \
                         [expr { double($distance) / $microns }]]
  }
  utl::info FLW 935 "[llength $moves] stream registers moved to another leaf"
}

# Drivers of clock nets with a register clock pin over the bound at SS, read
# before any change
proc slow_clock_drivers { block } {
  set bound $::env(ECO_CLOCK_SLEW_SS_PS)
  set drivers [dict create]
  foreach pin [all_registers -clock [get_clocks $::env(ECO_STREAM_CLOCK)] -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if { ![string is double -strict $slew] || $slew <= $bound } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set name [[$iterm getInst] getName]
        if { ![dict exists $drivers $name] || [dict get $drivers $name] < $slew } {
          dict set drivers $name $slew
        }
      }
    }
  }
  return $drivers
}

proc clock_slew_step { block drivers } {
  set ladder {BUFx4 BUFx8 BUFx12f BUFx16f}
  set resized 0
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size suffix] } {
      utl::warn FLW 936 [format "%s (%s): clock pins at %.1f ps at SS, no buffer to size up" $name $master $slew]
      continue
    }
    set index [lsearch -exact $ladder $size]
    if { $index < 0 || $index == [llength $ladder] - 1 } {
      utl::warn FLW 936 [format "%s (%s): clock pins at %.1f ps at SS, no larger buffer" $name $master $slew]
      continue
    }
    set larger [[ord::get_db] findMaster "[lindex $ladder [expr { $index + 1 }]]_$suffix"]
    if { $larger == "NULL" } {
      utl::error FLW 937 "no cell [lindex $ladder [expr { $index + 1 }]]_$suffix"
    }
    $inst swapMaster $larger
    utl::info FLW 938 [format "%s: clock pins at %.1f ps at SS, %s now %s" $name $slew $master [$larger getName]]
    incr resized
  }
  utl::info FLW 939 "$resized clock buffers sized up for the clock slew"
}

rename global_route eco_clock_global_route
set ::eco_clock_done 0
proc global_route { args } {
  eco_clock_global_route {*}$args
  if { !$::eco_clock_done && [lsearch -exact $args -start_incremental] >= 0 } {
    set ::eco_clock_done 1
    set block [ord::get_db_block]
    set slow_leaves [slow_clock_drivers $block]
    stream_register_step $block
    clock_slew_step $block $slow_leaves
  }
}

source [file join [file dirname [info script]] eco.tcl]
