# ==============================================================================
# top_eco_round2.tcl  Second round of the top's kit-update ECO
# ==============================================================================

# This round starts from the routed and extracted result of the first round
# (top_eco_clock.tcl) and runs that script again, with its two clock steps
# and the kit-update repair (eco.tcl) unchanged. Its estimates now start
# from the first round's own wires. Two things differ from the first round:
# the hold margin of the last repair, and the names of what it adds.
#
# Hold in the flat view. The project's flat timing of the hierarchy reads
# hold at FF on the input stream paths (in_data to u_encoder/a_data) about
# 8 ps below the sign-off command's view of the top: +2.6 against +10.5 ps
# on the frozen top, -5.9 against +2.2 ps on the first round. The repair
# holds its hold margin (HOLD_SLACK_MARGIN) in the top's view, as sign-off
# does, so in this round its hold repair, the last of its repairs, takes
# ECO_FLAT_HOLD_MARGIN_PS instead. The capture clock step and the setup
# repair keep the margins of the first round. The hold repair runs after the
# electrical repair, which reads the global routes of the nets it repairs,
# and those of a net that hold repair has split are gone (RSZ-0074 when this
# repair ran at the start of the round).
#
# ORFS's util.tcl, which defines repair_timing_helper, is sourced when the
# repair loads the design, so the wrapper is put in place at the repair's
# first global_route -start_incremental, before any repair runs.
rename global_route eco_round2_global_route
set ::eco_round2_done 0
proc global_route { args } {
  eco_round2_global_route {*}$args
  if { !$::eco_round2_done && [lsearch -exact $args -start_incremental] >= 0 } {
    set ::eco_round2_done 1
    rename repair_timing_helper eco_round2_repair_timing_helper
    proc repair_timing_helper { args } {
      if { [lsearch -exact $args -hold] < 0 } {
        return [eco_round2_repair_timing_helper {*}$args]
      }
      set margin $::env(HOLD_SLACK_MARGIN)
      set ::env(HOLD_SLACK_MARGIN) $::env(ECO_FLAT_HOLD_MARGIN_PS)
      utl::info FLW 940 "hold repair to $::env(ECO_FLAT_HOLD_MARGIN_PS) ps in the top's view"
      set failed [catch { eco_round2_repair_timing_helper {*}$args } message options]
      set ::env(HOLD_SLACK_MARGIN) $margin
      return -options $options $message
    }
  }
}

# Names. The repair names the cells and nets it adds by a count that starts
# at 0 in each run (eco_clock_delay_0 and its net eco_clock_delay_0_net), and
# the first round's names are in the database already, where creation under
# a taken name fails. A name that is taken gets the prefix r2_ in this round;
# the cells of the first round keep theirs.
proc eco_round2_free_name { block kind name } {
  set find [dict get {inst findInst net findNet} $kind]
  if { [$block $find $name] == "NULL" } {
    return $name
  }
  set free "r2_$name"
  utl::info FLW 941 "$kind $name is taken by the first round; this round names it $free"
  return $free
}
rename odb::dbInst_create eco_round2_inst_create
proc odb::dbInst_create { block master name args } {
  return [eco_round2_inst_create $block $master \
            [eco_round2_free_name $block inst $name] {*}$args]
}
rename odb::dbNet_create eco_round2_net_create
proc odb::dbNet_create { block name args } {
  return [eco_round2_net_create $block [eco_round2_free_name $block net $name] {*}$args]
}

# A failure inside the sourced scripts is reported with its Tcl stack.
if { [catch { source [file join [file dirname [info script]] top_eco_clock.tcl] } message options] } {
  puts stderr [dict get $options -errorinfo]
  return -options $options $message
}
