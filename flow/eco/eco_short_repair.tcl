# ==============================================================================
# eco_short_repair.tcl  Short repair of the top's kit-update ECO
# ==============================================================================

# The short repair of the frozen top (short_repair.tcl) on the ECO's routed
# database. The repair that it runs after its step may add cells under
# names that the ECO's rounds have taken (free_names.tcl).

source [file join [file dirname [info script]] free_names.tcl]
if { [catch { source [file join [file dirname [info script]] short_repair.tcl] } message options] } {
  puts stderr [dict get $options -errorinfo]
  return -options $options $message
}
