# ==============================================================================
# ci_check.tcl  Constraint, macro and supply checks on a placed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set mode     $::env(CHECK_MODE)
set report   $::env(CHECK_REPORT_DIR)
set failures {}
file mkdir $report

proc fail { text } {
  global failures
  lappend failures $text
  puts "CHECK FAIL: $text"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every STA warning while the SDC is read is an error here, so a constraint
# that matches nothing stops CI.
utl::teeStringBegin
set sdc_error [catch { read_sdc $::env(CHECK_SDC) } sdc_message]
set sdc_log [utl::teeStringEnd]
if { $sdc_error } {
  fail "$mode: SDC does not read: $sdc_message"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp {^\[WARNING STA-[0-9]+\]} $line] } {
    fail "$mode: $line"
  }
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Untimed clock gates
# ------------------------------------------------------------------------------

proc net_driver { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Register behind a net, through buffers and inverters
proc launching_register { net } {
  set inst [net_driver $net]
  while { $inst != "NULL" && [$inst findITerm CLK] == "NULL" &&
          [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  if { $inst == "NULL" || [$inst findITerm CLK] == "NULL" } {
    return "NULL"
  }
  return $inst
}

# Clock gate held open (ENA or SE at 1) on a register's clock, through buffers
proc held_gate_of { register } {
  set inst $register
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" } {
      set clock [$inst findITerm A]
    }
    if { $clock == "NULL" } {
      return ""
    }
    set inst [net_driver [$clock getNet]]
    if { $inst == "NULL" } {
      return ""
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      foreach enable {SE ENA} {
        if { [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/$enable"]] == "1" } {
          return [$inst getName]
        }
      }
      return ""
    }
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      return ""
    }
  }
  return ""
}

# An endpoint is untimed through a held gate when its own register, or the
# register that launches its data, sits behind one.
proc held_clock_gate { name pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    set bterm [[ord::get_db_block] findBTerm $name]
    if { $bterm == "NULL" } {
      return ""
    }
    set launcher [launching_register [$bterm getNet]]
    return [expr { $launcher == "NULL" ? "" : [held_gate_of $launcher] }]
  }
  set gate [held_gate_of [$iterm getInst]]
  if { $gate == "" } {
    set launcher [launching_register [$iterm getNet]]
    if { $launcher != "NULL" } {
      set gate [held_gate_of $launcher]
    }
  }
  return $gate
}

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# so the flops behind one are untimed in shift mode here, while the sign-off
# timing run does time them. They are counted apart, and any other
# unconstrained endpoint fails.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set held_endpoints 0
set held_gates {}
set warning ""
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> warning] } {
    if { ![string match "*unconstrained endpoint*" $warning] } {
      fail "$mode: check_setup: $warning"
    }
    continue
  }
  if { [string match "*unconstrained endpoint*" $warning] && [regexp {^\s+(\S+)$} $line -> name] } {
    set pin [sta::find_pin $name]
    set gate [expr { $pin == "NULL" ? "" : [held_clock_gate $name $pin] }]
    if { $gate == "" } {
      fail "$mode: unconstrained endpoint $name"
    } else {
      incr held_endpoints
      if { [lsearch -exact $held_gates $gate] < 0 } {
        lappend held_gates $gate
      }
    }
  }
}
if { $held_endpoints > 0 } {
  utl::warn FLW 942 "$mode: $held_endpoints endpoints behind [llength $held_gates] clock gates held open are untimed by OpenSTA"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

utl::teeStringBegin
set placement_error [catch { check_placement -verbose } placement_message]
set placement_log [utl::teeStringEnd]
if { $placement_error } {
  fail "check_placement: $placement_message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] } grid_message] } {
    fail "check_power_grid [$net getName]: $grid_message"
  }
}

# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 20 \
  -fields {fanout cap slew} -digits 1 > $report/$mode.setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 \
  -digits 1 > $report/$mode.hold_paths.rpt
report_tns -digits 1 > $report/$mode.summary.rpt
report_wns -digits 1 >> $report/$mode.summary.rpt
report_worst_slack -min -digits 1 >> $report/$mode.summary.rpt
report_design_area >> $report/$mode.summary.rpt

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { [llength $failures] > 0 } {
  utl::error FLW 940 "$mode: [llength $failures] CI checks failed"
}
utl::info FLW 941 "$mode: constraints, macros and supplies pass"
