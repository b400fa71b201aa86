# ==============================================================================
# short_repair.tcl  Shorts of a routed level: their cells moved and rerouted
# ==============================================================================

# The post-route repair holds every unchanged clock wire fixed while it
# routes, and its router reported no violation on top port-clock run 2; yet
# the sign-off command's layout trace found one short on M2 there, between
# the fixed clock net clknet_4_0_0_u_queue/slot_clock[5] and the output of
# the hold buffer u_encoder/hold11171 that the repair had placed under it:
# the router reached the buffer's pin through the fixed wire.
#
# Two runs of a stage of its own, which took the wires off the nets at the
# short and routed them again in a session without the repair, failed: the
# detailed route there moved clock wires held fixed (clock_fork_0_net was
# left partly open in run 1, and the check of run 3 found held clock nets
# changed), which the repair's own route never did (top port-clock run 2
# left all 378 held clock nets as they were).
#
# This script therefore runs the post-route repair (eco.tcl) unchanged, and
# adds one step at its start, hooked on its first global_route
# -start_incremental as in port_clock.tcl: the router's rule check over the
# whole die, and for each short, each cell that drives a signal net at the
# short is replaced by the same cell SHORT_SHIFT_ROWS rows higher, so that
# the legalizer finds it a place off the clock wire and the repair routes its
# nets afresh. The rule check itself (short_check.tcl) runs in sessions of
# its own, before the repair and after it: run 4 ran it in the repair's
# session, and the repair's route then left the trunk net clock_fork_0_net
# open, as the stage's own route had in runs 1 and 3; the router's check
# loads the design into the router ahead of the route.

source [file join [file dirname [info script]] route_cleanup.tcl]

# The report escapes a name's slashes and brackets, which the database may
# hold escaped or not, so each spelling is tried.
proc find_marked_net { block name } {
  foreach spelling [list $name [string map {\\/ /} $name] \
                      [string map {\\/ / \\[ [ \\] ]} $name]] {
    set net [$block findNet $spelling]
    if { $net != "NULL" } {
      return $net
    }
  }
  utl::error FLW 946 "a short names net $name, which the block does not hold"
}

proc short_step { block } {
  set reports $::env(REPORTS_DIR)
  if { ![file exists $reports/shorts_before.rpt] } {
    utl::error FLW 956 "no report $reports/shorts_before.rpt of the check before the repair"
  }
  set ::shorts_before [route_violations $reports/shorts_before.rpt]
  utl::info FLW 977 "$::shorts_before shorts in $reports/shorts_before.rpt"
  if { $::shorts_before == 0 } {
    return
  }
  set rows $::env(SHORT_SHIFT_ROWS)
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set drivers {}
  foreach name [marked_nets $reports/shorts_before.rpt] {
    set net [find_marked_net $block $name]
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0 } {
        lappend drivers [$iterm getInst]
      }
    }
  }
  if { [llength $drivers] == 0 } {
    utl::error FLW 947 "no cell drives a signal net at the $::shorts_before shorts"
  }
  set moved 0
  foreach inst $drivers {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      utl::error FLW 948 "a short's driver [$inst getName] is a macro"
    }
    lassign [$inst getLocation] x y
    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        lappend connections [list [[$iterm getMTerm] getName] [$iterm getNet]]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master "eco_short_move_$moved"]
    $replacement setLocation $x [expr { $y + $rows * $row_height }]
    $replacement setPlacementStatus PLACED
    foreach connection $connections {
      lassign $connection terminal net
      [$replacement findITerm $terminal] connect $net
    }
    utl::info FLW 949 [format "%s (%s) at a short, now eco_short_move_%d %d rows higher" \
                         $name [$master getName] $moved $rows]
    incr moved
  }
}

rename global_route short_repair_global_route
set ::short_repair_done 0
set ::shorts_before 0
proc global_route { args } {
  short_repair_global_route {*}$args
  if { !$::short_repair_done && [lsearch -exact $args -start_incremental] >= 0 } {
    set ::short_repair_done 1
    short_step [ord::get_db_block]
  }
}

source [file join [file dirname [info script]] eco.tcl]
