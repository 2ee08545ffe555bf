# Lane floorplan

# Size the core from the synthesized cells, the scan swap and an allowance
# for port buffers, repair and the clock tree. The lane is taller than wide
# so that four of them stack above the top level's keep-out.
set utilization 0.62
set growth_allowance 0.15
set aspect_ratio 1.25
set planned_area [expr {([standard_cell_area] + [scan_swap_growth]) * (1 + $growth_allowance)}]
set core_width [snap [expr {sqrt($planned_area / $utilization / $aspect_ratio)}] [expr {4 * $site_width}]]
set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height]
puts [format "Lane core %.2f x %.2f um for %.0f um2 of planned cells" $core_width $core_height $planned_area]

# Leave a margin of four rows for the edge pins
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $kit_dir/openRoad/make_tracks.tcl

# Put the PHY slice west and the deskew side east
pin_region {phy_rx_*} left $margin [expr {$die_height - $margin}]
pin_region {link_clk link_rst_n lane_id* relock block_lock flush beat_* fifo_overflow scan_*} \
  right $margin [expr {$die_height - $margin}]
check_all_pins_assigned
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
