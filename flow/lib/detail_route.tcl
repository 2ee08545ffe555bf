# Detailed routing stage

source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage global_route SS
file mkdir $build_dir/reports

if {![grt::have_routes]} {
  error "the database has no global routes"
}

# Route on the signal and clock layers and write the markers out. The
# detailed router takes the signals' top layer unless told, and refuses
# clock guides above it.
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {M(\d+)$} $signal_layers -> signal_top
regexp {M(\d+)$} $clock_layers -> clock_top
set top_layer M[expr {max($signal_top, $clock_top)}]
detailed_route \
  -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
check_antennas -report_file $build_dir/reports/antennas.rpt

if {![design_is_routed]} {
  save_stage routed-failed
  error "unrouted nets remain"
}
save_stage routed
