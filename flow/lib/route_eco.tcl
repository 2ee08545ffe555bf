# ECO stage on the routed database: time it on the extracted wires, repair
# what still misses hold or setup, and route the changed nets again. A level
# that meets timing on its extracted wires is saved unchanged.

source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage routed {SS FF}
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
file mkdir $build_dir/reports

# Hold margin of the repair on the extracted wires, on top of sign-off's
# uncertainty
set eco_hold_margin_ps 5

# Repair on the extracted wires, then legalize the new and changed cells
# and route the level again
proc route_eco {} {
  global build_dir eco_hold_margin_ps route_iterations
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0 -max_utilization 85
  repair_timing -setup -repair_tns 100 -setup_margin 0 -max_utilization 85
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Detailed routing has no incremental mode on a routed database: given
  # the existing wires it routes every guide again on top of them. So the
  # wires of every signal net come off and the level is routed again, on
  # the guides that incremental global routing keeps for the unchanged
  # nets and makes for the changed ones.
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  # A few overflowing edges are left to detailed routing, which reports
  # any that it cannot settle and fails the stage on an unrouted net
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/congestion_eco.rpt
  global_connect
  check_placement -verbose
  puts "ECO: [llength $changed] cells new or changed, $nets nets to route again"

  detailed_route \
    -output_drc $build_dir/reports/eco_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
  if {![design_is_routed]} {
    save_stage routed_eco-failed
    error "unrouted nets remain after the ECO"
  }
}

# Time the chains too, as the earlier stages did
time_shift_paths
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Extraction rewrites the wires of the database in its own order, which
# drops the line-end extensions of some M2 segments past their V1 vias
# (3,322 V1.M2.EN.2 markers in the lane's GDS when a database saved after
# extraction was streamed out). So a database is saved before extraction:
# the routed one unchanged, or the repaired one straight after routing.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_timing_summary
report_hold_summary

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: extracted worst setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
if {$setup_before >= 0 && $hold_before >= 0} {
  puts "ECO: nothing to repair"
  file copy -force $build_dir/routed.odb $build_dir/routed_eco.odb
  file mtime $build_dir/routed_eco.odb [clock seconds]
  puts "Saved $build_dir/routed_eco.odb (the routed database unchanged)"
} else {
  route_eco
  check_supply_connections
  save_stage routed_eco
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  report_timing_summary
  report_hold_summary
  report_worst_paths 5
  puts [format "ECO: extracted worst setup %.1f ps, hold %.1f ps after the repair" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
