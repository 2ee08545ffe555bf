# Lane partition settings

set design dprx_lane
set synth_blackboxes {}
set block_masters {}
set macro_masters {}
set scan_enable_port scan_en

# Synthesis maps for the link clock.
set synth_period_ps 1000

# Straps: layer, width, spacing, pitch, offset. The M8 straps are the
# lane's supply pins, crossed by the top level's M9.
set power_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M8 1.6 0.4 21.6 3.0}
}

# Routing layers. M1 carries only the cells' own pins and rails.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.65
set setup_margin_ps 20
