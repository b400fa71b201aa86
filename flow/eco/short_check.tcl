# ==============================================================================
# short_check.tcl  The router's rule check over a routed database, for shorts
# ==============================================================================

# Run in a session of its own (see short_repair.tcl). SHORT_CHECK_LABEL names
# the reports; with SHORT_CHECK_FAIL set, a short fails the session.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(SHORT_CHECK_ODB)

# The router's rule check over the whole die. The shorts among its marks are
# written to SHORTS in the router's report form, and counted.
proc check_shorts { report shorts } {
  drt::check_drc -output_file $report -marker_name short_check
  if { ![file exists $report] } {
    utl::error FLW 956 "the rule check wrote no report $report"
  }
  set input [open $report]
  set records {}
  set record ""
  foreach line [split [read $input] "\n"] {
    if { [string match "violation type:*" $line] } {
      if { $record ne "" } {
        lappend records $record
      }
      set record "$line\n"
    } elseif { $record ne "" && [string trim $line] ne "" } {
      append record "$line\n"
    }
  }
  if { $record ne "" } {
    lappend records $record
  }
  close $input
  set output [open $shorts w]
  set count 0
  foreach record $records {
    if { [string match "violation type: Short*" $record] } {
      puts -nonewline $output $record
      incr count
    }
  }
  close $output
  utl::info FLW 977 "rule check: [llength $records] marks, $count shorts"
  return $count
}

set label $::env(SHORT_CHECK_LABEL)
set count [check_shorts $::env(REPORTS_DIR)/short_check_$label.rpt $::env(REPORTS_DIR)/shorts_$label.rpt]
set figures [open $::env(RESULTS_DIR)/shorts_$label.figures w]
puts $figures $count
close $figures
if { [env_var_exists_and_non_empty SHORT_CHECK_FAIL] && $count > 0 } {
  utl::error FLW 928 "$count shorts in the routed database"
}
