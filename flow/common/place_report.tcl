# ==============================================================================
# place_report.tcl  Placed timing by unit, cell mix and congestion
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORT_DIR)
file mkdir $report
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Slack summary
# ------------------------------------------------------------------------------

set summary [open $report/summary.rpt w]
puts $summary [format "%-28s %10.1f ps" "setup WNS, slow" [worst_slack -max]]
puts $summary [format "%-28s %10.1f ps" "setup TNS, slow" [total_negative_slack -max]]
puts $summary [format "%-28s %10.1f ps" "hold WNS, both corners" [worst_slack -min]]

# ------------------------------------------------------------------------------
# Worst path of each unit
# ------------------------------------------------------------------------------

# Units are told apart by the register names at the path's end.
set units {
  requantizer {g_requantizer*}
  multiplier  {g_bank*.u_bank.product*}
  accumulate  {g_bank*.u_bank.sum*}
  command     {command_* next_deltas* clear_*}
  config      {u_config.*}
  readout     {u_buffer.* u_assembler.* pair0_hold* read_stage*}
}
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 150] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set unit other
  foreach {name patterns} $units {
    foreach pattern $patterns {
      if { [string match $pattern $endpoint] } {
        set unit $name
      }
    }
    if { $unit != "other" } {
      break
    }
  }
  if { ![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0] } {
    dict set worst $unit [list $slack $path]
  }
}

puts $summary ""
dict for {unit entry} $worst {
  lassign $entry slack path
  puts $summary [format "%-28s %10.1f ps  %s" "worst $unit" $slack \
    [get_full_name [get_property $path endpoint]]]
  sta::redirect_file_begin $report/path_$unit.rpt
  report_checks -to [get_property $path endpoint] -path_delay max -corner slow \
    -fields {fanout cap slew} -digits 1
  sta::redirect_file_end
}

# ------------------------------------------------------------------------------
# Cell mix
# ------------------------------------------------------------------------------

set total 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "BLOCK" || [string match TAPCELL* $name] } {
    continue
  }
  incr total
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
  if { [string match SDF* $name] } {
    incr flops
  }
}
puts $summary ""
puts $summary [format "%-28s %10d" "standard cells" $total]
puts $summary [format "%-28s %10d" "scan flops" $flops]
puts $summary [format "%-28s %10.1f %%" "SLVT share" [expr { 100.0 * $slvt / $total }]]

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
sta::redirect_file_begin $report/congestion.rpt
global_route -allow_congestion -verbose
sta::redirect_file_end
close $summary
