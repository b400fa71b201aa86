# ==============================================================================
# port_clock.tcl  Port registers' clocks brought toward their group's mean
# ==============================================================================

# Sign-off's port skew check takes every register with a timed path from an
# input or to an output of the top, in function mode, and allows each at most
# 50 ps from their mean clock arrival. In top repair round 2, run 1 the last
# register of scan chain 8 (g_link[1].u_link/slice_cfg_addr[7], whose output
# drives scan_out[8]) had its clock at 430.6 ps at SS against a mean of
# 499.6 ps over 340 port registers, 69.0 ps early. The tree gives the slice
# links' registers an early leaf, and which register ends a chain follows the
# placement.
#
# This script runs the post-route repair (eco.tcl) unchanged, and adds one
# step at its start: once the repair has taken its start state and opened
# its incremental global route, each port register of the clock
# ECO_PORT_CLOCK more than ECO_PORT_EARLY_PS before the mean gets its clock
# through a chain of ECO_PORT_DELAY_BUFFER cells, one for each
# ECO_PORT_DELAY_PS that it is early, rounded to the nearest, placed at the
# register. The repair then sees the new cells and nets as its own changes:
# they are legalized, routed and counted with the rest, and its hold repair
# covers the later capture. The step hooks the repair's first call of
# global_route -start_incremental, because the repair script is the input of
# the stages before this one, and a change to it would build them again.
#
# Two more steps follow it, for the project's clock report (insertion at most
# 600 ps from the corner pin and skew at most 100 ps across the hierarchy,
# with the latest register kept within 570 ps at SS for the kit update). On
# top port-clock run 1 that report read 231.3 ps of skew and 594.9 ps of
# insertion at SS, from two causes:
#
# - Early registers. g_link[1].u_link/cfg_rdata[22] sits on a leaf three
#   buffers below the clock root, beside the buffer that feeds two clock
#   gates, and sees clk at 344.7 ps; the 40 registers under g_link[1]'s
#   configuration clock gate see it at 459.7 to 461.2 ps. The next earliest
#   are the slices' own read registers at 470.9 ps, which the top cannot
#   move. Each register of ECO_PORT_CLOCK in the top whose clock arrives
#   before ECO_CLOCK_FLOOR_PS gets a chain of ECO_PORT_DELAY_BUFFER cells in
#   the same way, one for each ECO_PORT_DELAY_PS that it is early, rounded
#   to the nearest. Clock gates and memories keep their clock.
# - A misplaced tree buffer. clkbuf_3_1_1_clock_top_root_net_regs drives
#   eight leaf buffers at y = 172 to 184 um, but stands at y = 135 um, 37 um
#   outside its loads' bounding box, while the buffer that feeds it stands
#   at y = 181 um. Its net runs down and back up again, its far leaves see a
#   143.6 ps slew and clk at 516.9 to 520.2 ps, and their 125 registers are
#   the latest of the level (583.0 to 594.9 ps). Each clock buffer that
#   stands more than ECO_CLOCK_MOVE_UM outside its loads' bounding box, and
#   whose own driver is nearer to its loads' centroid than it is, is
#   replaced by a buffer of the same cell at that centroid. On placement
#   estimates of the same database the move took the far leaves' input from
#   716.8 to 636.7 ps and their slew from 274.9 to 61.1 ps.
#
# The arrivals of all three steps are read before any change. An empty
# ECO_CLOCK_FLOOR_PS or ECO_CLOCK_MOVE_UM leaves its step out.

proc port_clock_step { block } {
  set clock_name $::env(ECO_PORT_CLOCK)
  set early_limit $::env(ECO_PORT_EARLY_PS)
  set step_ps $::env(ECO_PORT_DELAY_PS)
  set master [[ord::get_db] findMaster $::env(ECO_PORT_DELAY_BUFFER)]
  if { $master == "NULL" } {
    utl::error FLW 968 "no cell $::env(ECO_PORT_DELAY_BUFFER) for the port registers' clocks"
  }

  # Port registers: a timed path from an input that is no clock, or to an
  # output
  set clock [get_clocks $clock_name]
  set clock_ports [get_property $clock sources]
  set data_inputs {}
  foreach port [all_inputs] {
    if { [lsearch -exact $clock_ports $port] < 0 } {
      lappend data_inputs $port
    }
  }
  array set is_register {}
  foreach register [all_registers] {
    set is_register([get_full_name $register]) 1
  }
  set registers [dict create]
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if { $cell != "" && [info exists is_register([get_full_name $cell])] } {
      dict set registers [get_full_name $cell] $cell
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set cell [get_cells -quiet -of_objects $start]
    if { $cell != "" && [info exists is_register([get_full_name $cell])] } {
      dict set registers [get_full_name $cell] $cell
    }
  }

  # Clock arrival at each register of that clock, at the slow corner
  set arrivals [dict create]
  dict for {name cell} $registers {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if { $pin == "" } {
      continue
    }
    set pin_clocks [get_property $pin clocks]
    if { [lsearch -exact [lmap c $pin_clocks {get_name $c}] $clock_name] < 0 } {
      continue
    }
    dict set arrivals $name [expr { [get_property $pin arrival_max_rise] }]
  }
  set count [dict size $arrivals]
  if { $count == 0 } {
    utl::error FLW 967 "no port register of clock $clock_name found"
  }
  set sum 0.0
  dict for {name arrival} $arrivals {
    set sum [expr { $sum + $arrival }]
  }
  set mean [expr { $sum / $count }]
  utl::info FLW 966 [format "%d port registers of %s, mean clock arrival %.1f ps" $count $clock_name $mean]

  set delayed 0
  dict for {name arrival} $arrivals {
    set early [expr { $mean - $arrival }]
    if { $early <= $early_limit } {
      continue
    }
    set stages [expr { max(1, round($early / $step_ps)) }]
    set inst [sta::sta_to_db_inst [dict get $registers $name]]
    delay_clock_pin $block $inst $master $stages "eco_port_clock_${delayed}"
    utl::info FLW 965 [format "%s: clock %.1f ps at %.1f ps before the mean, now through %d %s" \
                         $name $arrival $early $stages [$master getName]]
    lappend ::port_clock_delayed $name
    incr delayed
  }
  utl::info FLW 964 "$delayed port registers' clocks delayed"
}

# A chain of STAGES buffers of MASTER between a register's clock pin and its
# net, placed at the register for the legalizer to spread
proc delay_clock_pin { block inst master stages prefix } {
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  lassign [$inst getLocation] x y
  $clock_iterm disconnect
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set buffer_name "${prefix}_$stage"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set output [odb::dbNet_create $block "${buffer_name}_net"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set net $output
  }
  $clock_iterm connect $net
}

# Clock arrival at SS of every register of the clock in the level itself,
# by name: no clock gate, memory or partition
proc early_register_arrivals { block } {
  set clock_name $::env(ECO_PORT_CLOCK)
  set floor $::env(ECO_CLOCK_FLOOR_PS)
  set early [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if { $inst == "NULL" || [[$inst getMaster] isBlock]
         || [string match ICG* [[$inst getMaster] getName]]
         || [get_property $pin lib_pin_name] != "CLK" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival < $floor } {
      dict set early [get_full_name $cell] [list $arrival $inst]
    }
  }
  return $early
}

proc clock_floor_step { block early } {
  set floor $::env(ECO_CLOCK_FLOOR_PS)
  set step_ps $::env(ECO_PORT_DELAY_PS)
  set master [[ord::get_db] findMaster $::env(ECO_PORT_DELAY_BUFFER)]
  set delayed 0
  dict for {name entry} $early {
    lassign $entry arrival inst
    if { [lsearch -exact $::port_clock_delayed $name] >= 0 } {
      utl::info FLW 961 [format "%s: clock %.1f ps, already delayed as a port register" $name $arrival]
      continue
    }
    set stages [expr { round(($floor - $arrival) / $step_ps) }]
    if { $stages < 1 } {
      continue
    }
    delay_clock_pin $block $inst $master $stages "eco_clock_floor_${delayed}"
    utl::info FLW 962 [format "%s: clock %.1f ps, %.1f ps before the floor, now through %d %s" \
                         $name $arrival [expr { $floor - $arrival }] $stages [$master getName]]
    incr delayed
  }
  utl::info FLW 963 [format "%d registers' clocks delayed toward %.0f ps" $delayed $floor]
}

proc instance_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc clock_buffer_move_step { block } {
  set limit [expr { $::env(ECO_CLOCK_MOVE_UM) * [$block getDbUnitsPerMicron] }]
  set microns [$block getDbUnitsPerMicron]
  set moves {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { $driver == "" || [llength $loads] < 2
         || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [instance_center $load] x y
      lappend xs $x
      lappend ys $y
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set centroid_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set centroid_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    lassign [instance_center $driver] x y
    set outside [expr { max($x_low - $x, 0, $x - $x_high) + max($y_low - $y, 0, $y - $y_high) }]
    if { $outside <= $limit } {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    set upstream ""
    foreach iterm [$input_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set upstream [$iterm getInst]
      }
    }
    if { $upstream == "" } {
      continue
    }
    lassign [instance_center $upstream] up_x up_y
    set own_distance [expr { abs($x - $centroid_x) + abs($y - $centroid_y) }]
    set up_distance [expr { abs($up_x - $centroid_x) + abs($up_y - $centroid_y) }]
    if { $up_distance >= $own_distance } {
      utl::info FLW 969 [format "%s: %.1f um outside its loads, left (its driver is farther)" \
                           [$driver getName] [expr { double($outside) / $microns }]]
      continue
    }
    lappend moves [list $driver $net $input_net $centroid_x $centroid_y $outside [llength $loads]]
  }

  set moved 0
  foreach move $moves {
    lassign $move driver net input_net centroid_x centroid_y outside load_count
    set master [$driver getMaster]
    set name [$driver getName]
    lassign [instance_center $driver] x y
    set buffer [odb::dbInst_create $block $master "eco_clock_move_$moved"]
    $buffer setLocation [expr { $centroid_x - [$master getWidth] / 2 }] \
                        [expr { $centroid_y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    [$driver findITerm A] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    utl::info FLW 974 [format "%s (%s, %d loads) %.1f um outside its loads at (%.1f, %.1f) um, now eco_clock_move_%d at (%.1f, %.1f) um" \
                         $name [$master getName] $load_count \
                         [expr { double($outside) / $microns }] \
                         [expr { double($x) / $microns }] [expr { double($y) / $microns }] $moved \
                         [expr { double($centroid_x) / $microns }] [expr { double($centroid_y) / $microns }]]
    incr moved
  }
  utl::info FLW 976 "$moved clock buffers moved to their loads"
}

rename global_route port_clock_global_route
set ::port_clock_done 0
set ::port_clock_delayed {}
proc global_route { args } {
  port_clock_global_route {*}$args
  if { !$::port_clock_done && [lsearch -exact $args -start_incremental] >= 0 } {
    set ::port_clock_done 1
    set block [ord::get_db_block]
    set floor_step [env_var_exists_and_non_empty ECO_CLOCK_FLOOR_PS]
    if { $floor_step } {
      set early [early_register_arrivals $block]
    }
    port_clock_step $block
    if { $floor_step } {
      clock_floor_step $block $early
    }
    if { [env_var_exists_and_non_empty ECO_CLOCK_MOVE_UM] } {
      clock_buffer_move_step $block
    }
  }
}

source [file join [file dirname [info script]] eco.tcl]
