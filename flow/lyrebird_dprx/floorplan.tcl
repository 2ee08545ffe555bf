# Top level floorplan

# Size the die so that cells and macros fill 54 % of the core less the
# keep-out. Cells count with the scan swap and an allowance for port
# buffers, repair and the clock tree. Macros and lanes count whole.
set utilization 0.54
set aspect_ratio 1.5
set growth_allowance 0.15
set margin [expr {8 * $row_height}]
set planned_area [expr {([standard_cell_area] + [scan_swap_growth]) * (1 + $growth_allowance) + [block_area]}]
set die_width 0.0
set free_area 0.0
while {$free_area < $planned_area / $utilization} {
  set die_width [expr {$die_width + 4 * $site_width}]
  set die_height [expr {$die_width * $aspect_ratio}]
  set keepout_width [snap_up [expr {$die_width / 3}] $site_width]
  set keepout_height [snap_up [expr {$die_height / 4}] $row_height]
  set free_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)
                       - ($keepout_width - $margin) * ($keepout_height - $margin)}]
}
puts [format "Die %.3f x %.3f um: %.0f um2 planned in %.0f um2 free" \
  $die_width $die_height $planned_area $free_area]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $site
source $kit_dir/openRoad/make_tracks.tcl
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

# Keep the south-west corner free for the PHY's PLL and supply filter
add_keepout 0 0 $keepout_width $keepout_height

# Macro array against the east edge, below the north strip. Columns come in
# pairs, MY to the west and R0 to the east, so that both face the channel
# between them with their M4 pins. A pair's columns abut those of the next
# pair back to back.
set north_strip 15.0
set east_strip 15.0
set channel_width 16.0
set pairs 3
set line_macros [indexed_instances fakeram_256x128 {gen_bank\[(\d+)\]}]
set table_macros [indexed_instances fakeram_256x64 {gen_table\[(\d+)\]}]
if {[llength $line_macros] != 16 || [llength $table_macros] != 2} {
  error "expected 16 line-buffer and 2 table macros, found [llength $line_macros] and [llength $table_macros]"
}
set db [ord::get_db]
set place_width [um [[$db findMaster fakeram_256x128] getWidth]]
set place_height [um [[$db findMaster fakeram_256x128] getHeight]]
# Stand the macros on multiples of 2.16 um, the least common multiple of the
# 0.27 um rows and the 0.048 um M4 tracks, like the lanes below: the macros'
# M4 pins then lie on the top's tracks, which the detailed router needs to
# reach them (off the tracks, it found no path to 64 of them in runs/r06)
set block_grid 2.16
# Stacked macros stand apart. Each macro's lowest M4 pin lies 48 nm above
# its bottom edge, and with the macros abutting, the wire into that pin came
# within M4 spacing of the macro below: 12 markers that detailed routing
# could not remove (runs/r07). The gaps are multiples of the M4 pitch, so
# every macro stays on the tracks.
set stack_gap 0.96
set table_gap 0.48
set array_top [snap [expr {$core_top - $north_strip}] $block_grid]
set array_right [snap [expr {$core_right - $east_strip}] $site_width]
set array_left [expr {$array_right - $pairs * (2 * $place_width + $channel_width)}]
set array_left [snap $array_left $site_width]

# A column over the keep-out holds only the places that clear it.
set places {}
set x $array_left
for {set column 0} {$column < 2 * $pairs} {incr column} {
  set column_x $x
  if {$column % 2} {
    set orient R0
    set x [expr {$x + $place_width}]
  } else {
    set orient MY
    set x [snap_up [expr {$x + $place_width + $channel_width}] $site_width]
  }
  set floor [expr {$column_x < $keepout_width ? $keepout_height : $margin}]
  set count [expr {min(3, int(($array_top - $floor + $stack_gap) / ($place_height + $stack_gap)))}]
  for {set place 0} {$place < $count} {incr place} {
    set y [expr {$array_top - ($place + 1) * $place_height - $place * $stack_gap}]
    lappend places [list $column_x $y $orient]
  }
}
if {[llength $places] < 17} {
  error "the array has [llength $places] places for 17"
}

# Stack the two table macros in the westmost column's lowest place, next to
# the line writer, and fill the other places in bank order
set table_place [lindex $places [expr {[llength $places] > 17 ? 2 : 1}]]
set places [lreplace $places [lsearch -exact $places $table_place] [lsearch -exact $places $table_place]]
lassign $table_place x y orient
set table_height [um [[$db findMaster fakeram_256x64] getHeight]]
foreach macro $table_macros offset [list [expr {$table_height + $table_gap}] 0] {
  place_fixed $macro $x [expr {$y + $offset}] $orient
}
foreach macro $line_macros place [lrange $places 0 15] {
  place_fixed $macro {*}$place
}

# Lanes in a column along the west edge above the keep-out, lane 0 lowest
set lanes [indexed_instances dprx_lane {u_lane(\d+)}]
set lane_master [$db findMaster dprx_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set lane_x [snap [expr {$margin + 2.0}] $site_width]

# Stand each lane on the same 2.16 um grid, so that its edge pins lie on the
# top's tracks
set lane_floor [expr {$keepout_height + 2.0}]
set lane_ceiling [expr {$core_top - 2.0}]
set lane_channel 8.0
set lane_gap [expr {($lane_ceiling - $lane_floor - [llength $lanes] * $lane_height) / [llength $lanes]}]
if {$lane_gap < 2.0} {
  error [format "four lanes of %.1f um do not fit the %.1f um above the keep-out" $lane_height [expr {$lane_ceiling - $lane_floor}]]
}
if {$lane_x + $lane_width + $lane_channel > $array_left} {
  error [format "lanes of %.1f um leave no channel west of the array at %.1f um" $lane_width $array_left]
}
set lane_bottoms {}
foreach lane $lanes {
  set y [snap [expr {$lane_floor + $lane_gap / 2 + [llength $lane_bottoms] * ($lane_height + $lane_gap)}] $block_grid]
  place_fixed $lane $lane_x $y R0
  lappend lane_bottoms $y
}

# Put each lane's PHY slice beside it on the west edge, the pixel port east,
# the bus, interrupt, BIST and scan ports north
foreach y $lane_bottoms lane [lrange {0 1 2 3} 0 [expr {[llength $lane_bottoms] - 1}]] {
  set names [list "phy_rx_valid\\\[$lane\\\]" "phy_block_lock\\\[$lane\\\]"]
  for {set bit [expr {20 * $lane}]} {$bit < 20 * $lane + 20} {incr bit} {
    lappend names "phy_rx_data\\\[$bit\\\]"
  }
  pin_region $names left $y [expr {$y + $lane_height}]
}
pin_region {link_clk link_rst_n phy_standby} left [expr {[lindex $lane_bottoms 0] + $lane_height}] [lindex $lane_bottoms 1]
pin_region {pix_*} right $margin $core_top
pin_region {ahb_* irq mbist_* scan_* test_mode} top $margin $core_right
check_all_pins_assigned
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 \
  -exclude left:0-$keepout_height -exclude bottom:0-$keepout_width
