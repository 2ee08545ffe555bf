# Global placement stage

source flow/lib/common.tcl
source flow/lib/reports.tcl

load_stage floorplan SS
source flow/$level/clock.tcl
set_dont_use $dont_use_cells

# Buffer the ports so that each one that switches sees a known driver or load
buffer_ports

# Derate the routing resources as the global router will, so that the
# placer spreads cells where routing would crowd
set_global_routing_layer_adjustment $signal_layers 0.25

# Place for wire length, timing and routing
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

# Stitch the scan chains by location
source flow/lib/scan_stitch.tcl
global_connect

# Read the constraints again, since they time the scan ports only once the
# chains reach them
read_constraints $::env(SDC_FILE)
source flow/$level/clock.tcl
estimate_parasitics -placement

report_floorplan_summary
report_timing_summary

# Keep a failing database apart for diagnosis
if {[catch {
  check_constrained_endpoints
  check_supply_connections
  check_macro_placement
} message]} {
  save_stage global_place-failed
  error $message
}
save_stage global_place
