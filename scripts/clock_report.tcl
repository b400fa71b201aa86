# =============================================================================
# clock_report.tcl  Insertion and skew of clk across the hierarchy
# =============================================================================
# Run as: STA_CORNER=SS CLOCK_LEVEL=frozen SIGNOFF_DIR=build/signoff REPORT_FILE=FILE
#         sta -no_init -no_splash -exit scripts/clock_report.tcl

source [file join [file dirname [file normalize [info script]]] sta_common.tcl]

set insertion_limit 600.0
set skew_limit      100.0
set slice_budget    300.0

# The frozen design keeps 30 ps of the insertion limit at SS for the kit
# update's wires (Tracery-DWC specification, section 9). CLOCK_LEVEL names
# the design under test, and a run without it stops.
set frozen_insertion_limit 570.0
if {![info exists ::env(CLOCK_LEVEL)] || $::env(CLOCK_LEVEL) ni {frozen eco}} {
  puts "clock_report: FAIL (CLOCK_LEVEL must be frozen or eco)"
  exit 1
}
set clock_level $::env(CLOCK_LEVEL)
if {$clock_level eq "frozen" && $::env(STA_CORNER) eq "SS"} {
  set insertion_limit $frozen_insertion_limit
}

# Stream port registers, mean insertion from the corner pin clk and its
# tolerance in ps for each corner (Tracery-DWC specification, section 9)
set stream_targets {
  SS {520 40}
  TT {420 35}
  FF {340 30}
}

# The sign-off command holds port registers within 5% of the 1 ns period of
# their mean, so each stream group is held to the same bound here.
set stream_spread_limit 50.0

# STREAM_TARGETS replaces the table above in the same form, to try a window
# that is not yet agreed. The report prints the window that was applied.
if {[info exists ::env(STREAM_TARGETS)]} {
  set stream_targets $::env(STREAM_TARGETS)
}

# Late arrival of the rising clock edge at a pin, and the midpoint of early
# and late, both in ps with the SDC's derates.
proc clock_arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    error "clk does not reach [get_full_name $pin]"
  }
  return [list $late [expr {($late + $early) / 2.0}]]
}

proc spread {arrivals index} {
  set values {}
  dict for {name times} $arrivals {
    lappend values [list $name [lindex $times $index]]
  }
  set values [lsort -real -index 1 $values]
  return [list [lindex $values 0] [lindex $values end] [llength $values]]
}

if {[catch {

  set slices [open_session func]
  set failures 0
  set source_pin [sta::find_pin clk]
  lassign [clock_arrival $source_pin] source_late source_mid

  # ---------------------------------------------------------------------------
  # Sinks of clk
  # ---------------------------------------------------------------------------

  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }

  # A memory's write clock has no register arc of its own, so every clock
  # pin of a memory is added by query.
  set memory_pins 0
  foreach lib_cell [get_lib_cells */*] {
    if {![get_property $lib_cell is_memory]} {
      continue
    }
    foreach cell [get_cells -hierarchical -filter "ref_name == [get_name $lib_cell]" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
          dict set sinks [get_full_name $pin] $pin
          incr memory_pins
        }
      }
    }
  }
  if {[dict size $sinks] == 0} {
    error "clk reaches no register"
  }

  set arrivals {}
  dict for {name pin} $sinks {
    lassign [clock_arrival $pin] late mid
    dict set arrivals $name [list [expr {$late - $source_late}] [expr {$mid - $source_mid}]]
  }
  report_line [format "  %-28s %s design at %s" "level" $clock_level $::env(STA_CORNER)]
  report_line [format "  %-28s %d register and %d memory clock pins" "sinks of clk" \
                 [expr {[dict size $sinks] - $memory_pins}] $memory_pins]

  # ---------------------------------------------------------------------------
  # Insertion from the corner pin and skew across the hierarchy
  # ---------------------------------------------------------------------------

  lassign [spread $arrivals 0] first last
  set verdict [expr {[lindex $last 1] <= $insertion_limit ? "pass" : "FAIL"}]
  incr failures [expr {$verdict eq "FAIL"}]
  report_line [format "  %-28s %7.1f ps   limit %5.0f   %s   %s" "insertion, latest" \
                 [lindex $last 1] $insertion_limit $verdict [lindex $last 0]]
  report_line [format "  %-28s %7.1f ps                  %s" "insertion, earliest" \
                 [lindex $first 1] [lindex $first 0]]

  lassign [spread $arrivals 1] first last
  set skew    [expr {[lindex $last 1] - [lindex $first 1]}]
  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  incr failures [expr {$verdict eq "FAIL"}]
  report_line [format "  %-28s %7.1f ps   limit %5.0f   %s   %s to %s" "skew, midpoint arrivals" \
                 $skew $skew_limit $verdict [lindex $first 0] [lindex $last 0]]

  # ---------------------------------------------------------------------------
  # Each slice's own insertion
  # ---------------------------------------------------------------------------

  # The slice's clk pin is a hierarchical pin without a timing node, so its
  # arrival is taken at the first cells that the pin drives inside the slice.
  report_line ""
  report_line [format "  %-10s %12s %12s %12s   %s" "slice" "pin (ps)" "own (ps)" "budget" "verdict"]
  foreach slice $slices {
    set name [get_full_name $slice]
    set first_cells [get_pins -of_objects [get_nets $name/clk]]
    if {[llength $first_cells] == 0} {
      error "no cell on the clk net inside $name"
    }
    set pin_arrival 1e30
    foreach pin $first_cells {
      set late [lindex [clock_arrival $pin] 0]
      set pin_arrival [expr {min($pin_arrival, $late - $source_late)}]
    }

    set own {}
    dict for {sink times} $arrivals {
      if {[string match "$name/*" $sink]} {
        dict set own $sink $times
      }
    }
    if {[dict size $own] == 0} {
      error "no clk sink inside $name"
    }
    lassign [spread $own 0] first last
    set inside  [expr {[lindex $last 1] - $pin_arrival}]
    set verdict [expr {$inside <= $slice_budget ? "pass" : "FAIL"}]
    incr failures [expr {$verdict eq "FAIL"}]
    report_line [format "  %-10s %12.1f %12.1f %12.0f   %s" $name $pin_arrival $inside $slice_budget $verdict]
  }

  # ---------------------------------------------------------------------------
  # Stream port registers
  # ---------------------------------------------------------------------------

  set stream_inputs  [get_ports {in_data[*] in_last in_valid out_ready}]
  set stream_outputs [get_ports {out_data[*] out_last out_valid in_ready}]

  set capture {}
  # Ports among the end points are skipped, because the timer faults on
  # their clock property.
  foreach pin [get_fanout -from $stream_inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_clock]} {
        dict set capture [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set launch {}
  foreach pin [get_fanin -to $stream_outputs -startpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_property $pin is_clock]} {
      dict set launch [get_full_name $pin] $pin
    }
  }

  if {![dict exists $stream_targets $corner]} {
    error "no stream insertion target for corner $corner"
  }
  lassign [dict get $stream_targets $corner] target tolerance

  set groups [list "input stream" $capture "output stream" $launch]
  set spreads {}
  report_line ""
  report_line [format "  %-16s %6s %9s %9s %9s %15s   %s" "stream registers" "count" \
                 "min (ps)" "mean (ps)" "max (ps)" "target (ps)" "verdict"]
  foreach {label registers} $groups {
    if {[dict size $registers] == 0} {
      error "no register on the $label ports"
    }
    set values {}
    dict for {name pin} $registers {
      lappend values [list $name [expr {[lindex [clock_arrival $pin] 0] - $source_late}]]
    }
    set values [lsort -real -index 1 $values]
    set mean   0.0
    foreach value $values {
      set mean [expr {$mean + [lindex $value 1]}]
    }
    set mean [expr {$mean / [llength $values]}]
    set first [lindex $values 0]
    set last  [lindex $values end]

    set verdict [expr {abs($mean - $target) <= $tolerance ? "pass" : "FAIL"}]
    incr failures [expr {$verdict eq "FAIL"}]
    report_line [format "  %-16s %6d %9.1f %9.1f %9.1f %8.0f +/-%3.0f   %s" $label [llength $values] \
                   [lindex $first 1] $mean [lindex $last 1] $target $tolerance $verdict]

    if {$mean - [lindex $first 1] > [lindex $last 1] - $mean} {
      lappend spreads [list $label [expr {$mean - [lindex $first 1]}] [lindex $first 0]]
    } else {
      lappend spreads [list $label [expr {[lindex $last 1] - $mean}] [lindex $last 0]]
    }
  }

  report_line ""
  report_line [format "  %-16s %14s %7s   %-7s  %s" "stream registers" "from mean (ps)" \
                 "limit" "verdict" "farthest register"]
  foreach spread $spreads {
    lassign $spread label distance register
    set verdict [expr {$distance <= $stream_spread_limit ? "pass" : "FAIL"}]
    incr failures [expr {$verdict eq "FAIL"}]
    report_line [format "  %-16s %14.1f %7.0f   %-7s  %s" $label $distance \
                   $stream_spread_limit $verdict $register]
  }

  session_end "clock_report $corner" $failures

} message]} {
  session_error "clock_report $corner" $message
}
