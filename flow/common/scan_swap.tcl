# ==============================================================================
# scan_swap.tcl  Scan flop swap and LVT clock gates
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_port == "NULL" } {
  utl::error FLW 900 "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_port getNet]

# ------------------------------------------------------------------------------
# Plain flops to scan flops
# ------------------------------------------------------------------------------

# The platform's scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as
# the SDFH of the same drive and Vt, and SI is left for the stitcher.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 901 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# ------------------------------------------------------------------------------
# Clock gates to LVT
# ------------------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(ICG[^_]+)_ASAP7_75t_(R|SL)$} $master_name -> cell vt] } {
    continue
  }
  $inst swapMaster [$db findMaster "${cell}_ASAP7_75t_L"]
  incr gates
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set plain 0
foreach register [all_registers -cells] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if { [$master getType] != "BLOCK" && ![string match SDF* [$master getName]] } {
    incr plain
  }
}
utl::info FLW 902 "scan swap: $swapped flops to SDFH, $gates clock gates to LVT, $plain sequential cells left without scan"
if { $plain > 0 } {
  utl::error FLW 903 "$plain flops or latches have no scan twin"
}
