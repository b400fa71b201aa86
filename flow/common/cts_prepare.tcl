# ==============================================================================
# cts_prepare.tcl  Memory clock gates taken off before the tree
# ==============================================================================

# The tree builder puts memories on a macro tree of their own, which clocks
# them far ahead of the registers and costs hold buffers on every memory
# input. Each memory clock pin is driven by its own clock gate, so the gate's
# clock input leaves the net here and joins the register tree near the memory
# once the tree is built (cts_finish.tcl).

set block [ord::get_db_block]

set ::memory_clock_gates {}
foreach inst [$block getInsts] {
  if { ![string match $::env(MEMORY_MASTERS) [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { [lsearch -exact $::env(MEMORY_CLOCK_PINS) $pin_name] < 0 } {
      continue
    }
    set gated [$iterm getNet]
    if { $gated == "NULL" } {
      utl::error FLW 970 "[$inst getName]/$pin_name has no clock net"
    }

    set gate "NULL"
    foreach driver [$gated getITerms] {
      if { [$driver isOutputSignal] } {
        set gate [$driver getInst]
      }
    }
    if { $gate == "NULL" || ![string match ICG* [[$gate getMaster] getName]] } {
      utl::error FLW 973 "[$inst getName]/$pin_name is not driven by a clock gate"
    }

    set clock_pin [$gate findITerm CLK]
    set root [$clock_pin getNet]
    lappend ::memory_clock_gates [list [$gate getName] [$root getName] [$inst getName] $pin_name]
    $clock_pin disconnect
  }
}
utl::info FLW 971 "[llength $::memory_clock_gates] memory clock gates held off the tree"
