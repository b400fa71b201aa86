# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_bits { block base } {
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${base}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index] } {
      lappend bits [list $index $bterm]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Clock root of a flop, through clock gates and clock buffers
proc clock_root { net } {
  set seen {}
  while { $net != "NULL" && [lsearch $seen [$net getName]] < 0 } {
    lappend seen [$net getName]
    if { [llength [$net getBTerms]] > 0 } {
      return [$net getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" || ![regexp {^(ICG|BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Scan ports are stitched after the flow buffered its ports, so each gets a
# buffer of its own at the pin, as every other port has.
proc port_buffer { block port net name direction } {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  set box  [$port getBBox]
  set core [$block getCoreArea]
  set x    [expr { min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y    [expr { min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  if { $direction == "input" } {
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "${name}_port"]
      $port connect $net
    }
    set output [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect [$port getNet]
  return [$port getNet]
}

# A synchronizer's first stage is found by its cells: a flop whose D input
# comes, through logic, from a flop of another clock or from an asynchronous
# input port. Names are no guide, since the netlist flattens them.
proc captures_crossing { inst } {
  set own     [clock_root [[$inst findITerm CLK] getNet]]
  set pending [list [[$inst findITerm D] getNet]]
  set seen    {}
  while { [llength $pending] > 0 && [llength $seen] < 400 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" || [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [lsearch -exact $::scan_async_inputs [$bterm getName]] >= 0 } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set clock  [$driver findITerm CLK]
      if { $clock != "NULL" } {
        if { [clock_root [$clock getNet]] != $own } {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] } {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 0
}

proc inst_distance { inst box } {
  lassign [$inst getLocation] x y
  return [expr { abs($x - [$box xCenter]) + abs($y - [$box yCenter]) }]
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set scan_in  [port_bits $block $::env(SCAN_IN_PORTS)]
set scan_out [port_bits $block $::env(SCAN_OUT_PORTS)]

# At the top, the upper scan ports belong to the slices' own chains.
if { [info exists ::env(SCAN_CHAIN_COUNT)] } {
  set scan_in  [lrange $scan_in  0 [expr { $::env(SCAN_CHAIN_COUNT) - 1 }]]
  set scan_out [lrange $scan_out 0 [expr { $::env(SCAN_CHAIN_COUNT) - 1 }]]
}
if { [llength $scan_in] == 0 || [llength $scan_in] != [llength $scan_out] } {
  utl::error FLW 950 "scan ports: [llength $scan_in] inputs, [llength $scan_out] outputs"
}

set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 951 "[$inst getName] is already stitched"
  }
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set flop_count 0
dict for {root flops} $domains {
  incr flop_count [llength $flops]
}

# ------------------------------------------------------------------------------
# Chains for each clock
# ------------------------------------------------------------------------------

# Chains go to the clocks in proportion to their flops, at least one each.
set chain_count [llength $scan_in]
set limit       $::env(SCAN_MAX_LENGTH)
set shares      [dict create]
set given       0
dict for {root flops} $domains {
  set share [expr { max(1, int(floor($chain_count * [llength $flops] / double($flop_count)))) }]
  dict set shares $root $share
  incr given $share
}
while { $given < $chain_count } {
  set busiest ""
  dict for {root flops} $domains {
    set load [expr { [llength $flops] / double([dict get $shares $root]) }]
    if { $busiest == "" || $load > $busiest_load } {
      set busiest $root
      set busiest_load $load
    }
  }
  dict incr shares $busiest
  incr given
}
if { $given > $chain_count } {
  utl::error FLW 952 "[dict size $domains] clocks need more than $chain_count chains"
}

# Flops run in a serpentine over bands of rows, so each chain stays compact.
set band [expr { round($::env(SCAN_BAND_HEIGHT) * $dbu) }]
set ::scan_async_inputs [expr { [info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : "" }]
set guard_on [expr { ![info exists ::env(SCAN_SYNC_GUARD)] || $::env(SCAN_SYNC_GUARD) }]
set chain_ends {}
set chain 0
set longest 0
dict for {root flops} $domains {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  set share  [dict get $shares $root]
  set length [expr { int(ceil([llength $ordered] / double($share))) }]
  if { $length > $limit } {
    utl::error FLW 953 "clock $root: $length flops a chain, limit $limit"
  }

  for { set k 0 } { $k < $share } { incr k } {
    set members [lrange $ordered [expr { $k * $length }] [expr { ($k + 1) * $length - 1 }]]
    if { [llength $members] == 0 } {
      utl::error FLW 954 "clock $root: chain $k is empty"
    }

    # The chain ends at whichever end member lies nearer its scan output pin,
    # because that wire is timed in both modes.
    set out_box [[lindex $scan_out $chain] getBBox]
    set near_first [inst_distance [lindex $members 0] $out_box]
    set near_last  [inst_distance [lindex $members end] $out_box]
    if { $near_first < $near_last } {
      set members [lreverse $members]
    }

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach a scan output in the other domain's timing.
    if { $guard_on && [captures_crossing [lindex $members end]] } {
      set last [expr { [llength $members] - 2 }]
      while { $last >= 0 && [captures_crossing [lindex $members $last]] } {
        incr last -1
      }
      if { $last < 0 } {
        utl::error FLW 957 "clock $root: chain $k holds only synchronizer first stages"
      }
      utl::info FLW 958 "chain $chain: [[lindex $members end] getName] captures a crossing, [[lindex $members $last] getName] ends the chain"
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    }
    lappend chain_ends [lindex $members end]

    set in_port  [lindex $scan_in $chain]
    set previous [port_buffer $block $in_port [$in_port getNet] "scan_in_buffer_$chain" input]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        $output connect $previous
      }
    }

    # The scan output was tied low in the RTL, and the chain's end now drives it.
    set out_port [lindex $scan_out $chain]
    set tie_net  [$out_port getNet]
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $out_port connect $port_net
    port_buffer $block $out_port $previous "scan_out_buffer_$chain" output
    if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 &&
         [llength [$tie_net getITerms]] == 1 } {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    set longest [expr { max($longest, [llength $members]) }]
    incr chain
  }
}

# No chain may end on a first stage.
foreach inst $chain_ends {
  if { [captures_crossing $inst] } {
    utl::error FLW 959 "a scan chain ends on [$inst getName], a synchronizer's first stage"
  }
}

utl::info FLW 955 "stitched $flop_count scan flops into $chain chains over [dict size $domains] clocks, longest $longest"
