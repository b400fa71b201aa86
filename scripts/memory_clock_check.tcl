# =============================================================================
# memory_clock_check.tcl  Memory clock pins against their registers
# =============================================================================
# Run in the level's ORFS environment with MEMORY_CHECK_CORNER (slow or fast),
# MEMORY_CHECK_ODB, MEMORY_CHECK_SDC, MEMORY_CHECK_SPEF (empty after the clock
# tree) and MEMORY_CHECK_REPORT.

# Bound of the memory clock check (Tracery-DWC design review, DR-17). A
# memory clock pin keeps its present arrival within a few ps of the register
# tree, so 60 ps catches a lost tap or a gate left at the wrapper's ICGx1
# (about 100 ps late at SS). A gate one size off (ICGx2 or ICGx8DC, about
# 30 ps) shows only in the slack columns.
set arrival_tolerance 60.0

set corner      $::env(MEMORY_CHECK_CORNER)
set report_file [open $::env(MEMORY_CHECK_REPORT) w]
set failures    0

proc report_line {text} {
  puts $text
  puts $::report_file $text
}

proc finish {verdict} {
  report_line "memory_clock_check $::env(DESIGN_NAME) $::corner: $verdict"
  close $::report_file
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    error "no clock reaches [get_full_name $pin]"
  }
  return $arrival
}

# Clock pins of the register or memory that launches or captures at a pin
proc register_clock_pins {pin} {
  if {[get_property $pin is_clock]} {
    return [list $pin]
  }
  set clock_pins {}
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] in {setup "Reg Clk to Q"}} {
      lappend clock_pins [$edge from_pin]
    }
  }
  return $clock_pins
}

proc worst_of {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack > 1e20} {
    return "-"
  }
  return [format "%.1f" $slack]
}

if {[catch {

  # ---------------------------------------------------------------------------
  # Design at one corner
  # ---------------------------------------------------------------------------

  set liberty_key "[string toupper $corner]_LIB_FILES"
  if {![info exists ::env($liberty_key)]} {
    error "no Liberty list $liberty_key for corner $corner"
  }
  foreach liberty $::env($liberty_key) {
    read_liberty $liberty
  }
  read_db $::env(MEMORY_CHECK_ODB)
  read_sdc $::env(MEMORY_CHECK_SDC)

  if {$::env(MEMORY_CHECK_SPEF) ne ""} {
    read_spef $::env(MEMORY_CHECK_SPEF)
    set parasitics "SPEF"
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # Builds the timing graph before any pin is asked for its arrival
  worst_slack -max

  report_line "Memory clocks of $::env(DESIGN_NAME), corner $corner, parasitics from $parasitics"
  report_line "  [file normalize $::env(MEMORY_CHECK_ODB)]"

  # ---------------------------------------------------------------------------
  # Memories
  # ---------------------------------------------------------------------------

  set memories {}
  foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_memory]} {
      foreach cell [get_cells -hierarchical -filter "ref_name == [get_name $lib_cell]" *] {
        dict set memories [get_full_name $cell] $cell
      }
    }
  }
  if {[dict size $memories] == 0} {
    error "no memory instance in the design"
  }

  report_line ""
  report_line [format "  %-46s %8s %5s %9s %8s %8s %8s %8s %8s   %s" \
                 "memory clock pin" "arrival" "regs" "earliest" "latest" \
                 "setup" "hold" "setup" "hold" "verdict"]
  report_line [format "  %-46s %8s %5s %9s %8s %8s %8s %8s %8s" \
                 "" "(ps)" "" "(ps)" "(ps)" "in (ps)" "in (ps)" "out (ps)" "out (ps)"]

  set pin_count 0
  foreach name [lsort -dictionary [dict keys $memories]] {
    set memory [dict get $memories $name]
    foreach clock_pin [get_pins -of_objects $memory] {
      if {![get_property $clock_pin is_clock]} {
        continue
      }
      incr pin_count
      set arrival [late_arrival $clock_pin]

      # -----------------------------------------------------------------------
      # Pins timed from this clock pin, and the registers around them
      # -----------------------------------------------------------------------

      set inputs  {}
      set outputs {}
      foreach edge [get_timing_edges -from $clock_pin] {
        switch -- [$edge role] {
          setup          { lappend inputs  [$edge to_pin] }
          "Reg Clk to Q" { lappend outputs [$edge to_pin] }
        }
      }
      if {[llength $inputs] + [llength $outputs] == 0} {
        error "no pin of $name is timed from [get_full_name $clock_pin]"
      }

      set registers {}
      if {[llength $inputs]} {
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
          if {![$start is_top_level_port]} {
            foreach pin [register_clock_pins $start] {
              dict set registers [get_full_name $pin] $pin
            }
          }
        }
      }
      if {[llength $outputs]} {
        foreach end [get_fanout -from $outputs -endpoints_only -flat] {
          if {![$end is_top_level_port]} {
            foreach pin [register_clock_pins $end] {
              dict set registers [get_full_name $pin] $pin
            }
          }
        }
      }
      dict unset registers [get_full_name $clock_pin]
      if {[dict size $registers] == 0} {
        error "no register launches or captures at [get_full_name $clock_pin]"
      }

      set earliest 1e30
      set latest   -1e30
      dict for {name pin} $registers {
        set register_arrival [late_arrival $pin]
        set earliest [expr {min($earliest, $register_arrival)}]
        set latest   [expr {max($latest, $register_arrival)}]
      }

      # -----------------------------------------------------------------------
      # Slack into and out of the memory, and the verdict
      # -----------------------------------------------------------------------

      set setup_in  [worst_of $inputs  slack_max]
      set hold_in   [worst_of $inputs  slack_min]
      set setup_out [worst_of $outputs slack_max]
      set hold_out  [worst_of $outputs slack_min]

      set early [expr {$earliest - $arrival}]
      set late  [expr {$arrival - $latest}]
      set verdict "pass"
      if {$early > $arrival_tolerance || $late > $arrival_tolerance} {
        set verdict "FAIL"
      }
      foreach slack [list $setup_in $hold_in $setup_out $hold_out] {
        if {$slack < 0} {
          set verdict "FAIL"
        }
      }
      incr failures [expr {$verdict eq "FAIL"}]

      report_line [format "  %-46s %8.1f %5d %9.1f %8.1f %8s %8s %8s %8s   %s" \
                     [get_full_name $clock_pin] $arrival [dict size $registers] $earliest $latest \
                     [slack_text $setup_in] [slack_text $hold_in] [slack_text $setup_out] \
                     [slack_text $hold_out] $verdict]
    }
  }

  report_line ""
  report_line [format "  %d memories, %d clock pins, tolerance %.0f ps before the earliest and after the latest register" \
                 [dict size $memories] $pin_count $arrival_tolerance]
  if {$failures} {
    finish FAIL
  }
  finish PASS

} message]} {
  report_line "memory_clock_check: ERROR $message"
  finish FAIL
}
