# ==============================================================================
# slice_views.tcl  Abstract LEF and Liberty of the placed slice
# ==============================================================================

set corner $::env(VIEW_CORNER)
set views  $::env(SLICE_VIEWS)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# One corner a session, because with several loaded every view gets the slow
# clock-to-output.
set kit_corner [dict get {slow WC fast BC typical TC} $corner]
foreach lib_file $::env(${kit_corner}_NLDM_LIB_FILES) {
  read_liberty $lib_file
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Slice, placed or routed
# ------------------------------------------------------------------------------

read_db $::env(SLICE_ODB)

# The timing view leaves the clock port undriven, so its driver is not counted
# into every arc. A routed slice is timed with its tree and its extracted
# parasitics, a placed one with ideal clocks and estimated wires.
set ::timing_view 1
set routed [expr { [info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) != "" }]
set ::clock_tree_built $routed
read_sdc $::env(SLICE_SDC)
if { $routed } {
  read_spef $::env(SLICE_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

file mkdir $views
write_timing_model -library_name dwc_slice_$corner $views/dwc_slice_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/dwc_slice.lef
}

# ------------------------------------------------------------------------------
# Obstructions up to the outline
# ------------------------------------------------------------------------------

# The abstract's obstructions stop 0.54 um inside the outline, where the
# slice's rows end. The top's router runs wires along that strip (47 nets on
# M2 to M4 beside u_slice0 in top repair run 4), and there it left one M3
# wire 0.013 um from the obstruction through 42 passes. On every routing
# layer that holds no slice pin, the obstruction is drawn to the outline, so
# no top wire enters the strip.
if { $corner == "slow" } {
  set block [ord::get_db_block]
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set routing_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] == "ROUTING" } {
      lappend routing_layers [$layer getName]
    }
  }

  set lef_file [open $views/dwc_slice.lef]
  set lines [split [read $lef_file] "\n"]
  close $lef_file

  set outline ""
  set in_obstruction 0
  set layer ""
  set widened {}
  set written {}
  foreach line $lines {
    if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height] } {
      set outline "     RECT  0 0 $width $height ;"
    } elseif { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstruction 1
    } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
    } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
      lappend written $line
      if { $layer in $routing_layers && $layer ni $pin_layers } {
        lappend written $outline
        lappend widened $layer
      }
      continue
    }
    if { $in_obstruction && [string match "*RECT*" $line] && $layer in $widened } {
      continue
    }
    lappend written $line
  }
  if { $outline == "" || [llength $widened] == 0 } {
    utl::error FLW 997 "no outline or no obstruction to widen in $views/dwc_slice.lef"
  }

  set lef_file [open $views/dwc_slice.lef w]
  puts -nonewline $lef_file [join $written "\n"]
  close $lef_file
  utl::info FLW 996 "slice obstructions drawn to the outline on [join $widened { }]"
}
