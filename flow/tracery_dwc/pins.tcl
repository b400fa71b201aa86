# ==============================================================================
# pins.tcl  Top pins by interface and edge
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ORFS sources this file inside a procedure, so the values that place_group
# reads are global.
set ::die_width  [expr { [$die dx] / double($dbu) }]
set ::die_height [expr { [$die dy] / double($dbu) }]

# North and south pins sit on M5 tracks, east and west pins on M4 tracks.
set ::track_pitch  0.048
set ::track_offset 0.012

proc bit_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return -1
}

# Ports whose base names match the patterns, in pattern order and then by bit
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
      utl::error FLW 940 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# Spreads the ports evenly from one coordinate to another along an edge,
# each on its own track.
proc place_group { block edge patterns from to } {
  global die_width die_height track_pitch track_offset
  set ports [group_ports $block $patterns]
  set count [llength $ports]
  set step  [expr { $count > 1 ? ($to - $from) / ($count - 1) : 0.0 }]
  if { abs($step) < $track_pitch } {
    utl::error FLW 941 "$count pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach name $ports {
    set along [expr { $from + $index * $step }]
    set along [expr { $track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch }]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.240} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0.0]         -pin_size {0.024 0.240} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along]  -pin_size {0.240 0.024} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0.0 $along]         -pin_size {0.240 0.024} -force_to_die_boundary }
    }
    incr index
  }
  utl::info FLW 942 "placed $count pins on the $edge edge from $from to $to um"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The input stream stands over the reference memories in the west column, the
# output stream over the gather at the east end of the north band.
place_group $block north {in_valid in_ready in_last in_data} 2.0 72.0
place_group $block north {out_data out_last out_valid out_ready} \
  [expr { $::die_width - 72.0 }] [expr { $::die_width - 2.0 }]

# APB and interrupt face the register file at the east end of the band.
place_group $block east {pclk presetn apb_sel apb_enable apb_write apb_addr apb_wdata \
  apb_rdata apb_ready apb_slverr irq} [expr { $::die_height - 33.0 }] [expr { $::die_height - 2.0 }]

# Test pins run along the west edge below the memories.
place_group $block west {test_mode scan_en scan_in scan_out} 10.0 110.0

# The core clock and reset enter at the south-west corner.
place_group $block south {clk rst_n} 1.5 3.0

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::warn FLW 943 "port [$bterm getName] has no place"
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 944 "$unplaced ports are not placed"
}
