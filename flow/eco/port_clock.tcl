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
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    lassign [$inst getLocation] x y
    $clock_iterm disconnect
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set buffer_name "eco_port_clock_${delayed}_$stage"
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
    utl::info FLW 965 [format "%s: clock %.1f ps at %.1f ps before the mean, now through %d %s" \
                         $name $arrival $early $stages [$master getName]]
    incr delayed
  }
  utl::info FLW 964 "$delayed port registers' clocks delayed"
}

rename global_route port_clock_global_route
set ::port_clock_done 0
proc global_route { args } {
  port_clock_global_route {*}$args
  if { !$::port_clock_done && [lsearch -exact $args -start_incremental] >= 0 } {
    set ::port_clock_done 1
    port_clock_step [ord::get_db_block]
  }
}

source [file join [file dirname [info script]] eco.tcl]
