# Placement repair and legalization stage

source flow/lib/common.tcl
source flow/lib/reports.tcl

load_stage spares SS
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Fix slew, capacitance and fanout ahead of timing
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
report_timing_summary

# Repair setup at the slow corner, then legalize again
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin_ps -max_utilization 80
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

report_floorplan_summary
report_timing_summary
report_worst_paths 10
check_supply_connections
check_macro_placement
save_stage placed
