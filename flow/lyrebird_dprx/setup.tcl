# Top level settings

set design lyrebird_dprx
set synth_blackboxes {dprx_lane}
set block_masters {dprx_lane}
set macro_masters {fakeram_256x128 fakeram_256x64}
set scan_enable_port scan_en

# The flow closes the top at the fast grade, whose pixel clock (869.5 ps) is
# the fastest clock, and the same layout is signed off at both grades. Every
# stage that times the sign-off modes reads them from the fast grade's
# configuration; the standard grade's setup checks are looser (956.7 ps) and
# its hold checks the same.
set closing_config signoff/lyrebird_dprx_fast.toml

# Synthesis maps for the pixel clock at the fast grade.
set synth_period_ps 869

# Straps: layer, width, spacing, pitch, offset. The M9 straps are the
# supply pins and cross the lanes' M8 pins.
set power_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M8 1.6 0.4 21.6 3.0}
  {M9 1.6 0.4 21.6 3.0}
}

# Routing layers. M1 carries only the cells' own pins and rails, and M8 and
# M9 carry power alone, as the specification's layer rule asks.
set signal_layers M2-M7
set clock_layers M4-M7

# Spare cells: groups of the plan in flow/lib/spare_plan.tcl, and the bar
# on the distance from any register to the nearest group, set before the
# first run with spares
set spare_groups 50
set spare_distance_bar_um 40

# Placement
set place_density 0.65
set setup_margin_ps 20

# Clock tree. Each macro or block clock pin is joined to its branch with a
# lead on the mean arrival of the branch's registers within a radius: the
# SRAMs lead their neighbours by their hold time, and a lane leads the whole
# domain by its own tree's latency, read from its views. The wire from the
# join point is first estimated at 0.05 ps a micron.
set clock_buffer_sizes {4 8 12}
set clock_cluster_size 20
set clock_cluster_diameter 50

# Sinks over 40 um from their leaf buffer get a copy of it beside them. At
# 60 um, a leaf with sinks 58 um away read up to 72 ps of clock slew at the
# typical corner on the global routes.
set clock_leaf_reach_um 40

# Gated clocks. The trunk from the port to the gates has a BUFx12 every
# 70 um. Each branch below a gate is brought within 8 ps of the slowest by
# BUFx4 delay buffers at its root, about 25 ps each, in up to 8 rounds of
# timing, and the buffer next to the root is then sized to trim the rest.
set clock_trunk_step_um 70
set clock_delay_step_ps 25
set clock_balance_tolerance_ps 8
set clock_balance_rounds 8
set clock_trim_sizes {2 3 5 6f 8 12}
# At the fast grade the SRAMs lead by 80 ps, where the worst read and write
# paths of release 1.3's layout balance (the specification's Sizes and
# margins).
set clock_leads {
  fakeram_256x128 {80 40}
  fakeram_256x64 {80 40}
  dprx_lane {view 100000}
}
# Registers that drive these ports join their clock at its mean arrival.
# Those on the line buffer's branch, east of the macro columns, take leaves
# of up to 16 registers, each joined within 60 um of it. In run r27d the
# raster's three, held to 60 um, found only points 50 ps late, while one
# subtree joined by the estimate put them within 10 ps in run r27b.
set port_register_ports {pix_data* pix_de pix_hsync pix_vsync pix_replay}
set port_leaf_size 16
set port_join_reach_um {line_buffer_clk 60}
set join_wire_ps_per_um 0.05
set hold_margin_ps 10

# Routing. The global router keeps a quarter of each layer free for the
# detailed router.
set route_adjustment 0.25
set route_iterations 64
