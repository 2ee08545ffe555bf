# ECO round on the placed database

source flow/lib/common.tcl
source flow/lib/reports.tcl

load_stage placed SS
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_timing_summary

# Note each cell's master and place ahead of the edits
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source flow/$level/eco.tcl

# Legalize only new and changed cells, then free the rest again
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
puts "ECO: $changed cells new or changed"

estimate_parasitics -placement
report_timing_summary
check_supply_connections
save_stage eco
