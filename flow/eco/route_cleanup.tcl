# ==============================================================================
# route_cleanup.tcl  Reroute of the nets at the router's last marks
# ==============================================================================

proc route_violations { report } {
  if { ![file exists $report] } {
    return 0
  }
  set report_file [open $report]
  set count [regexp -all -line {^violation type:} [read $report_file]]
  close $report_file
  return $count
}

proc marked_nets { report } {
  set names {}
  set report_file [open $report]
  foreach line [split [read $report_file] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [split [string trim $sources] " "] {
        if { [string match "net:*" $source] } {
          lappend names [string range $source 4 end]
        }
      }
    }
  }
  close $report_file
  return [lsort -unique $names]
}

# Sites of the report's marks, as {layer x1 y1 x2 y2} in database units
proc marked_sites { block report } {
  set dbu [$block getDbUnitsPerMicron]
  set sites {}
  set report_file [open $report]
  foreach line [split [read $report_file] "\n"] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
            $line -> x1 y1 x2 y2 layer] } {
      set site [list $layer]
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend site [expr { round($value * $dbu) }]
      }
      lappend sites $site
    }
  }
  close $report_file
  return [lsort -unique $sites]
}

# The router can put a rerouted net back on the very track where it was
# marked: in top repair run 4 the reroute of net4920 alone ended at the same
# M2 mark, and top run 10 held an M4 line end 0.013 um from u_slice0's
# obstruction through its last 20 passes. Before each round, the track at
# every mark gets an obstruction on the mark's layer, as wide as the mark
# across the layer's direction and two pitches longer on either side along
# it, so that the net's wire can no longer end or pass there. The
# obstructions are taken away after the round's route. Returns them.
proc add_mark_keepouts { block report } {
  set tech [[$block getDataBase] getTech]
  set keepouts {}
  foreach site [marked_sites $block $report] {
    lassign $site layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
      utl::warn FLW 998 "mark on $layer_name gets no keep-out, since it is no routing layer"
      continue
    }
    set reach [expr { 2 * [$layer getPitch] }]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set x1 [expr { $x1 - $reach }]
      set x2 [expr { $x2 + $reach }]
    } else {
      set y1 [expr { $y1 - $reach }]
      set y2 [expr { $y2 + $reach }]
    }
    lappend keepouts [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  return $keepouts
}

# Each round takes the wires off the signal nets that the report names, keeps
# them off the marked tracks, and routes them again. Returns the violations
# left.
proc reroute_marked_nets { block report route_args kept_nets rounds } {
  set left [route_violations $report]
  set round 0
  while { $left > 0 && $round < $rounds } {
    incr round
    set names [marked_nets $report]
    if { [llength $names] == 0 } {
      utl::warn FLW 994 "$report holds $left violations and names no net"
      break
    }
    global_route -start_incremental
    set cleared {}
    foreach name $names {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::warn FLW 995 "$report names net $name, which the block does not hold"
        continue
      }
      if { [$net getSigType] in {POWER GROUND} || $net in $kept_nets } {
        continue
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        lappend cleared $name
      }
    }
    global_route -end_incremental
    if { [llength $cleared] == 0 } {
      utl::warn FLW 993 "no signal net to reroute at the $left violations left"
      break
    }
    set mark_keepouts [add_mark_keepouts $block $report]
    file rename -force $report $report.$round
    detailed_route {*}$route_args
    foreach keepout $mark_keepouts {
      odb::dbObstruction_destroy $keepout
    }
    set left [route_violations $report]
    utl::info FLW 992 "reroute round $round took [llength $cleared] nets ([join $cleared { }]) off [llength $mark_keepouts] marked tracks, $left violations left"
  }
  return $left
}
