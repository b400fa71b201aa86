# ==============================================================================
# scan_port_buffers.tcl  Port buffers of the scan inputs to the slices' chains
# ==============================================================================

# Function mode holds every scan input low by case analysis, and buffer_ports
# skips inputs held so. The 64 inputs that run straight to a slice's chain
# then kept their port on a bare wire of up to 400 um (0.92 ns of slew in top
# run 6). Each gets a buffer at its pin, as every other port has, and repair
# buffers the wire on with the case analysis lifted.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

set buffered {}
foreach bterm [$block getBTerms] {
  if { ![regexp "^$::env(SCAN_IN_PORTS)\\\[\[0-9\]+\\\]\$" [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  # A port whose net reaches a slice pin directly has no buffer of its own.
  set to_block 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set to_block 1
    }
  }
  if { !$to_block } {
    continue
  }

  regexp {\[([0-9]+)\]} [$bterm getName] -> index
  set name   "scan_in_block_buffer_$index"
  set inst   [odb::dbInst_create $block $port_buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  set box    [$bterm getBBox]
  set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth]) }]
  set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  lappend buffered [$bterm getName]
}
utl::info FLW 975 "scan inputs given a port buffer: [llength $buffered]"

# The wires from the new buffers are repaired with the scan inputs timed, and
# with the cells that the tree stage allows.
set_dont_use $::env(DONT_USE_CELLS)
set held_scan_inputs [get_ports "$::env(SCAN_IN_PORTS)*"]
unset_case_analysis $held_scan_inputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held_scan_inputs
