# ==============================================================================
# eco.tcl  Kit-update repair of a routed level
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set step_start [clock seconds]
set runtime {}

proc step_done { name } {
  set now [clock seconds]
  dict set ::runtime $name [expr { $now - $::step_start }]
  set ::step_start $now
}

# ------------------------------------------------------------------------------
# Frozen database with the updated layer RC
# ------------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Parasitics of the frozen database, extracted with the updated rules in a
# session of its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_before.spef
}

# The constraints pick the register that the port budgets count from by its
# clock arrival, so they are read once the wires are known, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
step_done load

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Fill cells are left out, since they are replaced after routing.
set start_master [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_location [$inst getName] [$inst getLocation]
}

set start_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set start_pins [$net getName] [net_pins $net]
}

# Fill is taken out so that new cells find room, and put back after routing.
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Tie cells split
# ------------------------------------------------------------------------------

# Synthesis gives a constant one tie cell for all its loads, and the flow
# splits only what it sees before placement: in top run 8 one TIELOx1 of the
# register file held slice_cfg_addr[6] of all four links over 245 um of wire,
# 0.53 ns of slew at every corner. A load farther than ECO_TIE_REACH_UM from
# its tie gets a tie of its own beside it. Distances run between pins, since
# a memory's or a slice's origin lies far from its pins. The logic is
# unchanged.
proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set tie_reach [expr { $::env(ECO_TIE_REACH_UM) * [$block getDbUnitsPerMicron] }]
set ties {}
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    lappend ties $inst
  }
}
set ties_added 0
foreach tie $ties {
  foreach output [$tie getITerms] {
    set net [$output getNet]
    if { ![$output isOutputSignal] || $net == "NULL" } {
      continue
    }
    lassign [pin_center $output] tie_x tie_y
    set far_loads {}
    foreach load [$net getITerms] {
      if { [$load getInst] eq $tie } {
        continue
      }
      lassign [pin_center $load] load_x load_y
      if { abs($load_x - $tie_x) + abs($load_y - $tie_y) > $tie_reach } {
        lappend far_loads $load
      }
    }
    foreach load $far_loads {
      set name "eco_tie_$ties_added"
      set copy [odb::dbInst_create $block [$tie getMaster] $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      # Legalized with the other new cells
      $copy setLocation {*}[pin_center $load]
      $copy setPlacementStatus PLACED
      $load disconnect
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      $load connect $copy_net
      [$copy findITerm VDD] connect [$block findNet VDD]
      [$copy findITerm VSS] connect [$block findNet VSS]
      incr ties_added
      utl::info FLW 988 [format "%s/%s: own tie %s, was on %s" [[$load getInst] getName] \
                           [[$load getMTerm] getName] $name [$tie getName]]
    }
  }
}
step_done ties

# ------------------------------------------------------------------------------
# Capture clocks delayed
# ------------------------------------------------------------------------------

# A path can miss where sizing has nothing left: bank 7's read-accumulate
# path in the slice (rdata_out to sum[63]) is the memory's read and a ripple
# of sixteen SLVT MAJx2 stages, and stayed 2.3 ps short in slice ECO runs 1
# and 2. Feeding the memory's read gate a level higher fixed it but put
# rclk 60.2 ps ahead of its earliest register, over the memory clock check's
# 60 ps (slice ECO run 3). The capturing register's clock is delayed by one
# buffer instead. This is judged on the extracted parasitics before repair,
# since repair re-estimates the nets it touches and read +10.4 ps on that
# path where the routed result gave -2.3 ps (slice ECO run 4). The buffer is
# added where the register's own paths keep four times the margin
# and its hold keeps the hold margin and the buffer's delay, and where it
# stays no later than the latest register of the level.
proc worst_slack_of { args } {
  set worst 1e30
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# An empty ECO_CLOCK_DELAY_BUFFER leaves every clock as it is.
set capture_clocks [expr { $::env(ECO_CLOCK_DELAY_BUFFER) ne "" }]
set delay_master [[ord::get_db] findMaster $::env(ECO_CLOCK_DELAY_BUFFER)]
set delay_estimate $::env(ECO_CLOCK_DELAY_PS)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set latest_register 0.0
foreach pin [all_registers -clock_pins] {
  set latest_register [expr { max($latest_register, [get_property $pin arrival_max_rise]) }]
}

# Registers that the port budgets count from, and registers with a path to or
# from a port, keep their clock, so that the port budgets and the port
# registers' spread stay as frozen.
array set reference_registers {}
foreach chosen [array names ::clock_arrival::chosen] {
  set reference_registers([file dirname [lindex [split $chosen ,] 1]]) 1
}

set delayed_clocks 0
# A later search frees the paths found, so the endpoints are taken first.
set short_endpoints {}
if { $capture_clocks } {
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin] {
    lappend short_endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
}

foreach endpoint $short_endpoints {
  lassign $endpoint endpoint_pin setup_slack
  set register [get_cells -quiet -of_objects $endpoint_pin]
  if { $register == "" } {
    continue
  }
  set name [get_full_name $register]
  set inst [sta::sta_to_db_inst $register]
  if { $inst == "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [info exists reference_registers($name)]
       || [llength [find_timing_paths -from [all_inputs] -to $register -group_path_count 1]]
       || [llength [find_timing_paths -from $register -to [all_outputs] -group_path_count 1]] } {
    utl::info FLW 987 "$name: clock left as it is (port register or port budget reference)"
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if { $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL" } {
    continue
  }
  set clock_pin [get_pins $name/CLK]
  set launch_slack [worst_slack_of -path_delay max -from $register]
  set hold_slack   [worst_slack_of -path_delay min -to [get_pins $name/*]]
  set arrival      [get_property $clock_pin arrival_max_rise]
  if { $launch_slack < 4 * $setup_margin + $delay_estimate
       || $hold_slack < $hold_margin + $delay_estimate
       || $arrival + $delay_estimate > $latest_register } {
    utl::info FLW 985 [format "%s: clock left as it is (launch %.1f ps, hold %.1f ps, arrival %.1f ps)" \
                         $name $launch_slack $hold_slack $arrival]
    continue
  }
  set buffer_name "eco_clock_delay_$delayed_clocks"
  set buffer [odb::dbInst_create $block $delay_master $buffer_name]
  set output [odb::dbNet_create $block "${buffer_name}_net"]
  $output setSigType CLOCK
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$clock_iterm getNet]
  $clock_iterm disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $clock_iterm connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  incr delayed_clocks
  utl::info FLW 986 [format "%s: clock delayed through %s (setup %.1f ps, launch %.1f ps, hold %.1f ps)" \
                       $name $buffer_name $setup_slack $launch_slack $hold_slack]
}
step_done capture_clocks

# ------------------------------------------------------------------------------
# Repair by sizing and buffering
# ------------------------------------------------------------------------------

# Function mode holds the test inputs, so repair would not see their nets,
# whose wires the kit update loads as much as any (top ECO run 1 left them
# over the slew limit). Their case analysis is lifted for the electrical
# repair only.
set held_inputs [get_ports -quiet {test_mode scan_en scan_in*}]
unset_case_analysis $held_inputs
# Cells that the electrical repair may not use, on top of the kit's list
set repair_held_back {}
if { [env_var_exists_and_non_empty ECO_REPAIR_DONT_USE] } {
  set repair_held_back [get_lib_cells $::env(ECO_REPAIR_DONT_USE)]
  set_dont_use $repair_held_back
}
repair_design_helper
if { [llength $repair_held_back] } {
  unset_dont_use $repair_held_back
  set_dont_use $::env(DONT_USE_CELLS)
}
set_case_analysis 0 $held_inputs

# Rebuffering reads the incremental global routes, which hold no route for a
# net that only its detailed wires carry, and it stopped there on slice run 8
# (RSZ-0074). Cloning and buffer removal rebuild a net's tree from the same
# routes and stopped there too, at a 25 ps margin. Setup is repaired by
# sizing, Vt swapping and pin swapping only.
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal

repair_timing_helper -hold
step_done repair

# ------------------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that the legalizer moves only new and resized
# ones, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED"
       && [dict exists $start_master $name]
       && [dict get $start_master $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set placement_args {}
if { [env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS] } {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_args

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done placement

# ------------------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------------------

set cells_added   0
set cells_resized 0
set cells_moved   0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_master $name] } {
    incr cells_added
    lappend changed_insts $inst
    continue
  }
  set resized [expr { [dict get $start_master $name] != [[$inst getMaster] getName] }]
  set moved   [expr { [dict get $start_location $name] != [$inst getLocation] }]
  incr cells_resized $resized
  incr cells_moved $moved
  if { $resized || $moved } {
    lappend changed_insts $inst
  }
}
set cells_removed 0
dict for {name master} $start_master {
  if { [$block findInst $name] == "NULL" } {
    incr cells_removed
  }
}

# Wires of every net whose pins changed or moved are taken off, so that the
# router connects them afresh instead of keeping stale ends.
set rerouted [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_pins $name] || [dict get $start_pins $name] != [net_pins $net] } {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 981 "ECO rerouting [dict size $rerouted] nets"

# ------------------------------------------------------------------------------
# Clock wires held fixed
# ------------------------------------------------------------------------------

# The incremental detailed router rips up any net near a violation it mends,
# and on top repair run 1 it took up the end of clock trunk net net5372 under
# its non-default rule and left it open, while it reported no violation. The
# router never moves a net whose wire is of type FIXED, so every clock net
# whose pins are unchanged has its paths encoded as FIXED for the route, and
# as ROUTED again after it. The Tcl decoder gives no rectangle offsets, so
# they are read from the wire's raw entries, and each new encoding is
# compared with the old one entry by entry.
source [file join [file dirname [info script]] wire_type.tcl]

set fixed_clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" } {
    set_wire_type $net FIXED
    lappend fixed_clock_nets $net
  }
}
utl::info FLW 983 "ECO holds the wires of [llength $fixed_clock_nets] clock nets fixed"

# ------------------------------------------------------------------------------
# Incremental global and detailed routing
# ------------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
step_done global_route

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
source [file join [file dirname [info script]] wide_keepout.tcl]
set keepouts [add_wide_keepouts $block]
utl::info FLW 984 "ECO keeps new wires off [llength $keepouts] wide wire segments"
set edge_keepouts [add_block_edge_keepouts $block {dwc_slice}]
utl::info FLW 979 "ECO keeps wires off the tracks beside [llength $edge_keepouts] partition edges"
set keepouts [concat $keepouts $edge_keepouts]
detailed_route {*}$route_args

source [file join [file dirname [info script]] route_cleanup.tcl]
set route_drc [route_violations $drc_report]
utl::info FLW 982 "ECO detailed route left $route_drc violations"

# The router can end its passes on a mark that it only moves about: top
# repair run 3 still held one M2 spacing mark in its 51st pass. The signal
# nets named at each mark lose their wires and are routed again, with the
# marked tracks closed, in at most two more runs of the router. Fixed clock
# wires stay as they are.
set route_drc [reroute_marked_nets $block $drc_report $route_args $fixed_clock_nets 2]
remove_keepouts $keepouts
foreach net $fixed_clock_nets {
  set_wire_type $net ROUTED
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
step_done detailed_route

# ------------------------------------------------------------------------------
# Fill, supplies and database
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
step_done write

set changes [dict create \
  start         $::env(ECO_START_ODB) \
  cells_added   $cells_added \
  cells_resized $cells_resized \
  cells_removed $cells_removed \
  cells_moved   $cells_moved \
  delayed_clocks $delayed_clocks \
  ties_added    $ties_added \
  nets_rerouted [dict size $rerouted] \
  route_drc     $route_drc]
set changes_file [open $::env(OBJECTS_DIR)/eco_changes.figures w]
puts $changes_file [list $changes $runtime]
close $changes_file
