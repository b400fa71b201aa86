# ==============================================================================
# free_names.tcl  Names of added cells and nets kept free of earlier rounds
# ==============================================================================

# The repair (eco.tcl) names the cells and nets it adds by a count that
# starts at 0 in each run, such as eco_clock_delay_0 and its net
# eco_clock_delay_0_net. On a database that an earlier round has repaired,
# those names can be taken, and creation under a taken name fails. Sourced
# ahead of the repair, this file gives a taken name the first free prefix
# e2_, e3_ and so on; the cells of earlier rounds keep their names.

proc eco_free_name { block kind name } {
  set find [dict get {inst findInst net findNet} $kind]
  set free $name
  set round 2
  while { [$block $find $free] != "NULL" } {
    set free "e${round}_$name"
    incr round
  }
  if { $free ne $name } {
    utl::info FLW 942 "$kind $name is taken by an earlier round; it is named $free"
  }
  return $free
}
rename odb::dbInst_create eco_free_inst_create
proc odb::dbInst_create { block master name args } {
  return [eco_free_inst_create $block $master [eco_free_name $block inst $name] {*}$args]
}
rename odb::dbNet_create eco_free_net_create
proc odb::dbNet_create { block name args } {
  return [eco_free_net_create $block [eco_free_name $block net $name] {*}$args]
}
