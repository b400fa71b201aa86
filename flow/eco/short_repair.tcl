# ==============================================================================
# short_repair.tcl  Shorts of a routed level found and routed again
# ==============================================================================

# The post-route repair holds every unchanged clock wire fixed while it
# routes, and its router reported no violation on top port-clock run 2; yet
# the sign-off command's layout trace found one short on M2 there, between
# the fixed clock net clknet_4_0_0_u_queue/slot_clock[5] and the output of a
# hold buffer that the repair had placed under it (u_encoder/hold11171). This
# stage checks the whole routed database with the router's own rule check,
# takes the wires off every net named at a short, clock nets included, keeps
# the marked tracks closed, and routes those nets again with every other
# clock wire held fixed, as the repair does. It then checks the whole
# database once more. Cells are neither added nor moved.

source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] route_cleanup.tcl]
source [file join [file dirname [info script]] wire_type.tcl]
source [file join [file dirname [info script]] wide_keepout.tcl]

# The router's rule check over the whole die. The shorts among its marks are
# written to SHORTS in the router's report form, and counted.
proc check_shorts { block report shorts } {
  drt::check_drc -output_file $report -marker_name short_check
  if { ![file exists $report] } {
    utl::error FLW 956 "the rule check wrote no report $report"
  }
  set input [open $report]
  set records {}
  set record ""
  foreach line [split [read $input] "\n"] {
    if { [string match "violation type:*" $line] } {
      if { $record ne "" } {
        lappend records $record
      }
      set record "$line\n"
    } elseif { $record ne "" && [string trim $line] ne "" } {
      append record "$line\n"
    }
  }
  if { $record ne "" } {
    lappend records $record
  }
  close $input
  set output [open $shorts w]
  set count 0
  foreach record $records {
    if { [string match "violation type: Short*" $record] } {
      puts -nonewline $output $record
      incr count
    }
  }
  close $output
  utl::info FLW 977 "rule check: [llength $records] marks, $count shorts"
  return $count
}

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

set reports $::env(REPORTS_DIR)
set shorts_before [check_shorts $block $reports/short_check_before.rpt $reports/shorts_before.rpt]
set rerouted {}
set route_drc 0

if { $shorts_before > 0 } {
  set nets {}
  foreach name [marked_nets $reports/shorts_before.rpt] {
    lappend nets [find_marked_net $block $name]
  }
  set nets [lsort -unique $nets]
  utl::info FLW 978 "nets at the shorts: [join [lmap net $nets { $net getName }] { }]"

  # As in the repair, the wires come off first, and then every clock wire
  # left is held fixed. Run 1 of this stage held them before the incremental
  # global route began, and its detailed route then moved the clock trunk
  # net clock_fork_0_net and left it partly open (sign-off's parasitics
  # check).
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      lappend rerouted [$net getName]
    }
  }
  set fixed_clock_nets {}
  array set held_entries {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" } {
      set_wire_type $net FIXED
      lappend fixed_clock_nets $net
      set held_entries($net) [wire_entries [$net getWire]]
    }
  }
  utl::info FLW 949 "[llength $fixed_clock_nets] clock nets held fixed"
  global_route -end_incremental

  set drc_report $reports/short_route_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  # The router works through every marker of the die in each pass (run 1
  # took 46 minutes for 30 passes over 285 markers that the sign-off command
  # counts as a stock block's, and run 2's first two passes 10 minutes
  # each), so the passes are SHORT_REPAIR_END_ITERATION.
  lappend route_args -droute_end_iter $::env(SHORT_REPAIR_END_ITERATION)
  set keepouts [add_wide_keepouts $block]
  set keepouts [concat $keepouts [add_block_edge_keepouts $block {dwc_slice}]]
  set mark_keepouts [add_mark_keepouts $block $reports/shorts_before.rpt]
  detailed_route {*}$route_args
  foreach keepout $mark_keepouts {
    odb::dbObstruction_destroy $keepout
  }
  # The router's marks left after its passes are counted, not chased: the
  # die holds 285 markers before the stage, of the classes the sign-off
  # command counts as a stock block's, and the reroute rounds of the repair
  # would take up every signal net named at one. What the stage answers for
  # is checked after it: no short, and no held clock wire changed.
  set route_drc [route_violations $drc_report]
  remove_keepouts $keepouts
  # A held clock wire that the route changed fails the stage.
  set moved_clock_nets {}
  foreach net $fixed_clock_nets {
    if { [$net getWire] == "NULL" || [wire_entries [$net getWire]] != $held_entries($net) } {
      lappend moved_clock_nets [$net getName]
    }
  }
  if { [llength $moved_clock_nets] } {
    utl::error FLW 928 "the route changed held clock wires: [join $moved_clock_nets { }]"
  }
  foreach net $fixed_clock_nets {
    set_wire_type $net ROUTED
  }
  utl::info FLW 947 "[llength $rerouted] nets routed again, router left $route_drc violations"
}

set shorts_after [check_shorts $block $reports/short_check_after.rpt $reports/shorts_after.rpt]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

set figures [open $::env(RESULTS_DIR)/short_repair.json w]
puts $figures [format "{\n  \"start\": \"%s\",\n  \"shorts_before\": %d,\n  \"shorts_after\": %d,\n  \"nets_rerouted\": %d,\n  \"route_drc\": %d\n}" \
                 $::env(ECO_START_ODB) $shorts_before $shorts_after [llength $rerouted] $route_drc]
close $figures

if { $shorts_after > 0 } {
  utl::error FLW 948 "$shorts_after shorts are left after the reroute"
}
