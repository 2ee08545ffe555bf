# Lane partition settings

set design dprx_lane
set synth_blackboxes {}
set block_masters {}
set macro_masters {}
set scan_enable_port scan_en

# Synthesis maps for the link clock.
set synth_period_ps 1000

# Straps: layer, width, spacing, pitch, offset. The M8 straps are the
# lane's supply pins, crossed by the top level's M9. They stand at half the
# top's pitch, since the lane has only 0.5% of drop to spend.
set power_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M8 1.6 0.4 10.8 3.0}
}

# Routing layers. M1 carries only the cells' own pins and rails.
set signal_layers M2-M7
set clock_layers M4-M7

# Spare cells: groups of the plan in flow/lib/spare_plan.tcl, and the bar
# on the distance from any register to the nearest group, set before the
# first run with spares
set spare_groups 5
set spare_distance_bar_um 20

# Placement
set place_density 0.65
set setup_margin_ps 20

# Clock tree. Hold inside the lane reads a few ps worse in flat timing at the
# top than alone, so the lane keeps a larger hold margin.
set clock_buffer_sizes {4 8 12}
set clock_cluster_size 20
set clock_cluster_diameter 50
set clock_leaf_reach_um 60
set clock_leads {}
set join_wire_ps_per_um 0.05
set hold_margin_ps 15

# Routing. The global router keeps a quarter of each layer free for the
# detailed router.
set route_adjustment 0.25
set route_iterations 64
