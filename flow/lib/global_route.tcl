# Global routing stage

source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage_modes cts {SS FF}
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
read_mode_constraints
free_test_controls $scan_enable_port
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build_dir/reports

# Route a level with macros resistance-aware. The macros block M1 to M4, so
# a clock net that crosses a macro column has only M6 to cross on, and routed
# plainly the router took the pixel tree's branch nets round the columns by
# a margin that changed with every change of congestion (port registers up
# to 64.5 ps after the clock's mean in r15, against 47.8 ps allowed).
set route_options {}
if {[llength $macro_masters] > 0} {
  lappend route_options -resistance_aware
}

# Route globally and keep a failing database for the congestion map
pin_access
if {[catch {
  global_route {*}$route_options \
    -congestion_iterations 100 \
    -congestion_report_file $build_dir/reports/congestion.rpt \
    -verbose
} message]} {
  save_stage global_route-failed
  error $message
}
estimate_parasitics -global_routing
report_mode_summary
report_timing_summary
report_hold_summary

source flow/lib/route_repair.tcl

if {[repair_round 1]} {
  repair_round 2
}

# Hang late leaves on other branches after the repair rounds, whose routes
# took r22's branch round the columns, route them, and repair once more in
# a session of its own. Repaired in this session, the estimator stopped on
# the moved clock pins (EST-0104, inconsistent parasitics state).
set moves [late_leaf_moves]
puts "Late leaves: [llength $moves] leaf buffers to hang on another branch"
if {[llength $moves] > 0} {
  global_route -start_incremental
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_leaves.rpt
  save_stage global_route_leaves
  exec openroad -exit -no_init -threads $::env(NUM_THREADS) flow/lib/global_route_leaves.tcl >@ stdout 2>@ stderr
  exit
}

report_floorplan_summary
report_mode_summary
report_timing_summary
report_hold_summary
report_worst_paths 5
check_supply_connections
save_stage global_route
