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
# detailed router takes the signal range as its own and refuses clock
# guides above it, so the range reaches the clocks' top layer here. The
# signals keep the layers of their global routes.
regexp {^(M\d+)-M(\d+)$} $signal_layers -> signal_bottom signal_top
regexp {M(\d+)$} $clock_layers -> clock_top
set_routing_layers -signal $signal_bottom-M[expr {max($signal_top, $clock_top)}] -clock $clock_layers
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
