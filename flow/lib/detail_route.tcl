# Detailed routing stage

source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage global_route SS
file mkdir $build_dir/reports

if {![grt::have_routes]} {
  error "the database has no global routes"
}

# Route on the signal layers and write the markers out
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
check_antennas -report_file $build_dir/reports/antennas.rpt

if {![design_is_routed]} {
  save_stage routed-failed
  error "unrouted nets remain"
}
save_stage routed
