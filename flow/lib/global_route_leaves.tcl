# Global route repair after late leaves move

source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage_modes global_route_leaves {SS FF}
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -global_routing
read_mode_constraints
free_test_controls $scan_enable_port
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
source flow/lib/route_repair.tcl

report_mode_summary
repair_round 3

report_floorplan_summary
report_mode_summary
report_timing_summary
report_hold_summary
report_worst_paths 5
check_supply_connections
save_stage global_route
