# ==============================================================================
# handoff_views.tcl  Abstract LEF and Liberty of the routed top
# ==============================================================================

set corner $::env(VIEW_CORNER)
set views  $::env(HANDOFF_VIEWS)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# One corner a session, because with several loaded every view gets the slow
# clock-to-output.
set roles [dict create SS [list WC slow] TT [list TC typical] FF [list BC fast]]
lassign [dict get $roles $corner] kit_corner slice_corner
foreach lib_file $::env(${kit_corner}_NLDM_LIB_FILES) {
  read_liberty $lib_file
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(SLICE_VIEWS)/dwc_slice_$slice_corner.lib

# ------------------------------------------------------------------------------
# Routed top as the sign-off run timed it
# ------------------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)

# The sign-off writes its SPEF with its own hierarchy divider, and the reader
# takes the divider from the session, not from the file's header. Read with
# the default, the names that hold a slash lose their parasitics.
proc read_parasitics { spef } {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

read_parasitics $::env(HANDOFF_SPEF)

# The top's SDC drives every input, its clocks too, and a timing model would
# count that driver into every arc. The clock ports are therefore left out of
# set_driving_cell, as the slice's SDC does for its own views.
rename set_driving_cell sdc_set_driving_cell
set ::undriven_clocks {}
proc set_driving_cell { args } {
  set data_inputs [dict create]
  foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
  }
  set driven {}
  foreach port [lindex $args end] {
    if { [dict exists $data_inputs [get_full_name $port]] } {
      lappend driven $port
    } else {
      lappend ::undriven_clocks [get_full_name $port]
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $driven
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if { $::undriven_clocks == {} } {
  error "no clock port reached set_driving_cell, so the clock drivers of the SDC are unknown"
}
puts "clock ports without a driving cell: [lsort -unique $::undriven_clocks]"

# The SDC's output loads are timed only after the parasitics are read again.
read_parasitics $::env(HANDOFF_SPEF)
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

file mkdir $views
write_timing_model -library_name tracery_dwc_$corner $views/tracery_dwc_$corner.lib
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/tracery_dwc.lef
}
