# ==============================================================================
# pins.tcl  Slice pins on the north edge, grouped by interface
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set die_width [expr { [$die dx] / double($dbu) }]
set die_top   [expr { [$die yMax] / double($dbu) }]

# ------------------------------------------------------------------------------
# Groups, west to east
# ------------------------------------------------------------------------------

# Clock and reset stand at the centre, under the top's clock tap. Test ports go
# west, configuration and command flank the clock, and the result goes east,
# toward the top's output gather.
set west_groups {
  {scan_in* scan_out* test_mode scan_en}
  {cfg_rdata* cfg_wdata* cfg_addr* cfg_write cfg_valid}
}
set centre_group {rst_n clk}
set east_groups {
  {cmd_valid cmd_op* cmd_position* cmd_delta*}
  {res_valid res_data*}
}

set pin_layer   M5
set track_pitch 0.048
set track_start 0.012
set pin_step    5
set group_gap   24
set pin_size    {0.024 0.240}

proc bit_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return -1
}

proc group_ports { block patterns } {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      regsub {\[[0-9]+\]$} $name {} base
      if { [string match $pattern $base] && [$bterm getSigType] == "SIGNAL" } {
        lappend matched [list [bit_index $name] $name]
      }
    }
    if { $matched == {} } {
      utl::error FLW 910 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# ------------------------------------------------------------------------------
# Track slots
# ------------------------------------------------------------------------------

# Slots count in M5 tracks from the centre track, west negative.
set centre_track [expr { round(($die_width / 2.0 - $track_start) / $track_pitch) }]
set slots {}

set track [expr { -$pin_step * ([llength $centre_group] / 2) }]
foreach name [group_ports $block $centre_group] {
  lappend slots $name $track
  incr track $pin_step
}
set east_track [expr { $track - $pin_step }]

set track [expr { -$pin_step * ([llength $centre_group] / 2) }]
foreach group [lreverse $west_groups] {
  incr track [expr { -$group_gap }]
  foreach name [lreverse [group_ports $block $group]] {
    lappend slots $name $track
    incr track [expr { -$pin_step }]
  }
}
set west_track [expr { $track + $pin_step }]

set track $east_track
foreach group $east_groups {
  incr track $group_gap
  foreach name [group_ports $block $group] {
    lappend slots $name $track
    incr track $pin_step
  }
}
set east_track [expr { $track - $pin_step }]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set placed 0
foreach {name track} $slots {
  set x [expr { $track_start + ($centre_track + $track) * $track_pitch }]
  if { $x < 1.0 || $x > $die_width - 1.0 } {
    utl::error FLW 911 "pin $name at x $x um lies outside the north edge"
  }
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_top] \
    -pin_size $pin_size -force_to_die_boundary
  incr placed
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::warn FLW 912 "port [$bterm getName] has no place"
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 913 "$unplaced ports are not placed"
}

set span [expr { ($east_track - $west_track) * $track_pitch }]
utl::info FLW 914 "placed $placed pins on the north edge over $span um"
