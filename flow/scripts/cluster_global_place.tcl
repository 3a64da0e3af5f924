# Cluster global placement

source flow/scripts/load.tcl

set block [ord::get_db_block]

# Fill the region groups
# Each group takes every cell under its top-level instances, scan flops included.
set prefixes [dict create \
  registers $::env(REGISTER_INSTANCES) \
  switch $::env(SWITCH_INSTANCES) \
  mesh_port $::env(MESH_PORT_INSTANCES)]
set groups {}
foreach group [$block getGroups] {
  dict set groups [$group getName] $group
}
foreach inst [$block getInsts] {
  set path [split [$inst getName] /]
  if {[llength $path] < 2} {
    continue
  }
  dict for {group_name tops} $prefixes {
    if {[lindex $path 0] in $tops} {
      [dict get $groups $group_name] addInst $inst
      break
    }
  }
}
foreach group [$block getGroups] {
  puts "group [$group getName]: [llength [$group getInsts]] cells"
}

# Place
# Timing-driven mode is left off, because the buffers that it adds join no group and would be
# pushed out of the switch's region. Repair follows after the scan chains are stitched.
global_placement -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUTPUT)
