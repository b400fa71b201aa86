# ==============================================================================
# eco_short_repair.tcl  Short repair of the top's kit-update ECO
# ==============================================================================

# The short repair of the frozen top (short_repair.tcl) on the ECO's routed
# database. The repair that it runs after its step may add cells under
# names that the ECO's rounds have taken (free_names.tcl).
#
# Old sites held. The step destroys each driver at a short and puts a new
# cell of its master two rows higher for the legalizer, which may place it
# anywhere near. While the repair legalizes, each old site is held by an
# unconnected placeholder of the same master, LOCKED, so that no new cell
# lands on it, and the placeholders are destroyed right after. On the ECO's
# second round the check after the first short repair found both shorts
# again and a third (top ECO short repair run 1); with the sites held, the
# second run found none. Both runs put the two new cells on the same sites,
# one row below the old ones, so the held sites did not decide it: the two
# runs' routes took different courses (69 violations after the first pass
# against 5), and which of their inputs made them differ is not known.

source [file join [file dirname [info script]] free_names.tcl]

set ::eco_short_sites {}
rename global_route eco_short_global_route
set ::eco_short_recorded 0
proc global_route { args } {
  eco_short_global_route {*}$args
  if { !$::eco_short_recorded && [lsearch -exact $args -start_incremental] >= 0 } {
    set ::eco_short_recorded 1
    # The same drivers that the step takes, read before it moves them
    set block [ord::get_db_block]
    set report $::env(REPORTS_DIR)/shorts_before.rpt
    if { [file exists $report] } {
      foreach name [marked_nets $report] {
        set net [find_marked_net $block $name]
        if { [$net getSigType] != "SIGNAL" } {
          continue
        }
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            set inst [$iterm getInst]
            lappend ::eco_short_sites [list [[$inst getMaster] getName] \
                                         {*}[$inst getLocation] [$inst getOrient]]
          }
        }
      }
    }
    utl::info FLW 943 "[llength $::eco_short_sites] old sites of drivers at shorts to hold"
  }
}

rename detailed_placement eco_short_detailed_placement
set ::eco_short_placed 0
proc detailed_placement { args } {
  if { $::eco_short_placed } {
    return [eco_short_detailed_placement {*}$args]
  }
  set ::eco_short_placed 1
  set block [ord::get_db_block]
  set placeholders {}
  foreach site [lsort -unique $::eco_short_sites] {
    lassign $site master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set placeholder [odb::dbInst_create $block $master "eco_short_site_[llength $placeholders]"]
    $placeholder setOrient $orient
    $placeholder setLocation $x $y
    $placeholder setPlacementStatus LOCKED
    lappend placeholders $placeholder
  }
  utl::info FLW 944 "[llength $placeholders] old sites held while the repair legalizes"
  set failed [catch { eco_short_detailed_placement {*}$args } message options]
  foreach placeholder $placeholders {
    odb::dbInst_destroy $placeholder
  }
  return -options $options $message
}

if { [catch { source [file join [file dirname [info script]] short_repair.tcl] } message options] } {
  puts stderr [dict get $options -errorinfo]
  return -options $options $message
}
