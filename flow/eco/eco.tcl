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
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Parasitics of the frozen database, extracted with the updated rules in a
# session of its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_before.spef
}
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

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc iterm_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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

# ------------------------------------------------------------------------------
# Repair by sizing and buffering
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Memory read clocks
# ------------------------------------------------------------------------------

# A path that a memory launches can miss where sizing has nothing left: in
# slice ECO run 1 and 2, bank 7's read-accumulate path (rdata_out to sum[63])
# stayed 2.3 ps short, with its adder chain already SLVT and the gated read
# clock only 1 ps ahead of the capturing registers. Such a memory's clock
# gate is fed from one level higher in the tree, so that the memory launches
# earlier, where the paths into the memory keep twice the margin after the
# move. The clock stays the same clock through the same gate.
proc worst_path_slack { args } {
  set worst 1e30
  set start ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if { $slack < $worst } {
      set worst $slack
      set start [get_property $path startpoint]
    }
  }
  return [list $worst $start]
}

set margin $::env(SETUP_SLACK_MARGIN)
set memory_lifts 0
foreach inst [$block getInsts] {
  if { ![string match $::env(MEMORY_MASTERS) [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  lassign [worst_path_slack -from [get_cells $name]] launch_slack start
  if { $launch_slack >= $margin || $start == "" } {
    continue
  }
  lassign [worst_path_slack -to [get_pins $name/*]] capture_slack
  # The clock pin that launches the path, from the memory's timing arcs
  set pin_name ""
  foreach edge [get_timing_edges -to $start] {
    set from [get_property $edge from_pin]
    if { [lsearch -exact $::env(MEMORY_CLOCK_PINS) [get_property $from lib_pin_name]] >= 0 } {
      set pin_name [get_property $from lib_pin_name]
    }
  }
  if { $pin_name == "" } {
    utl::warn FLW 987 "[get_full_name $start]: no memory clock pin launches it, left as it is"
    continue
  }
  set gate [[[$inst findITerm $pin_name] getNet] getITerms]
  set gate_inst ""
  foreach iterm $gate {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set gate_inst [$iterm getInst]
    }
  }
  if { $gate_inst == "" } {
    utl::warn FLW 983 "$name/$pin_name: no clock gate drives the pin, left as it is"
    continue
  }
  set clock_iterm [$gate_inst findITerm CLK]
  set driver [net_driver [$clock_iterm getNet]]
  if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    utl::warn FLW 984 "$name/$pin_name: the gate's clock has no tree buffer above it, left as it is"
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set earlier [expr { [get_property [iterm_pin $clock_iterm] arrival_max_rise]
                      - [get_property [iterm_pin [net_driver $parent]] arrival_max_rise] }]
  if { $capture_slack - $earlier < 2 * $margin } {
    utl::warn FLW 985 [format "%s/%s: moving %.1f ps earlier would leave %.1f ps into the memory, left as it is" \
                         $name $pin_name $earlier [expr { $capture_slack - $earlier }]]
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $parent
  incr memory_lifts
  utl::info FLW 986 [format "%s/%s: gate %s fed from %s, %.1f ps earlier (launch slack %.1f ps, into the memory %.1f ps)" \
                       $name $pin_name [$gate_inst getName] [$parent getName] $earlier $launch_slack $capture_slack]
}
step_done memory_clocks

# Fill is taken out so that new cells find room, and put back after routing.
remove_fillers
global_route -start_incremental

repair_design_helper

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
# Incremental global and detailed routing
# ------------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
step_done global_route

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

set route_drc 0
if { [file exists $drc_report] } {
  set report_file [open $drc_report]
  set route_drc [regexp -all -line {^violation type:} [read $report_file]]
  close $report_file
}
utl::info FLW 982 "ECO detailed route left $route_drc violations"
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
  memory_clock_lifts $memory_lifts \
  nets_rerouted [dict size $rerouted] \
  route_drc     $route_drc]
set changes_file [open $::env(OBJECTS_DIR)/eco_changes.figures w]
puts $changes_file [list $changes $runtime]
close $changes_file
