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

# Each round takes the wires off the signal nets that the report names, and
# routes them again. Returns the violations left.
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
    file rename -force $report $report.$round
    detailed_route {*}$route_args
    set left [route_violations $report]
    utl::info FLW 992 "reroute round $round took [llength $cleared] nets ([join $cleared { }]), $left violations left"
  }
  return $left
}
