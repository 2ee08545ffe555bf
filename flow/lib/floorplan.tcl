# Floorplan stage

source flow/lib/common.tcl
source flow/lib/reports.tcl

read_physical_views
read_timing_views SS
read_verilog $build_dir/synth.v
link_design $design
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# Snap a length in um down to a multiple of step
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

proc block_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

# Instances of one master, ordered by the index that pattern finds in the
# name with its escapes removed
proc indexed_instances {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
      error "[$inst getName] ($master_name) has no index matching $pattern"
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Round a length in um up to a multiple of step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Block a rectangle for cells and for routing on every layer, and cut the
# rows out of it so that no tap or filler lands there. The first row above
# goes too, since its lower rail would lie on the blocked edge.
proc add_keepout {x_min y_min x_max y_max} {
  set box [lmap value [list $x_min $y_min $x_max $y_max] {ord::microns_to_dbu $value}]
  odb::dbBlockage_create $::block {*}$box
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $::block $layer {*}$box
    }
  }
  lassign $box left bottom right top
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] > $top || [$row_box yMax] <= $bottom} continue
    if {[$row_box xMin] >= $right || [$row_box xMax] <= $left} continue
    if {[$row_box xMin] < $left} {
      error "keep-out must start at the core's west edge"
    }
    set spacing [$row getSpacing]
    set skipped [expr {int(ceil(double($right - [$row_box xMin]) / $spacing))}]
    set count [expr {[$row getSiteCount] - $skipped}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$count > 0} {
      odb::dbRow_create $::block $name $site [expr {[$row_box xMin] + $skipped * $spacing}] \
        [$row_box yMin] $orient HORIZONTAL $count $spacing
    }
  }
}

# Ports whose names match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Hold a group of ports to one stretch of an edge
proc pin_region {patterns side from to} {
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $side:[format %.3f $from]-[format %.3f $to]
  foreach name $names {
    dict set ::pin_sides $name $side
  }
}

# Every port must have been given a side before the pins are placed.
proc check_all_pins_assigned {} {
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $::pin_sides $name]} {
      error "port $name has no side in flow/$::level/floorplan.tcl"
    }
  }
}

# Scan twin of a flop master, or nothing
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$flavor
}

# Synchronizer stages stay out of the chains: both flops of each sync_2ff.
# Synthesis names the second stage after the module's output, so a flop
# named <instance>.q of an instance that also holds <instance>.sync_stage1
# is one too.
proc is_synchronizer {inst} {
  set name [$inst getName]
  if {[string match {*sync_stage*} $name]} {
    return 1
  }
  if {![info exists ::synchronizer_prefixes]} {
    set ::synchronizer_prefixes {}
    foreach other [$::block getInsts] {
      if {[regexp {^(.*)\.sync_stage1(\\?\[[0-9]+\\?\])?\$} [$other getName] -> prefix]} {
        dict set ::synchronizer_prefixes $prefix 1
      }
    }
  }
  return [expr {[regexp {^(.*)\.q(\\?\[[0-9]+\\?\])?\$} $name -> prefix] &&
    [dict exists $::synchronizer_prefixes $prefix]}]
}

proc scan_swap_growth {} {
  set growth 0.0
  set db [ord::get_db]
  foreach inst [$::block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [is_synchronizer $inst]} continue
    set growth [expr {$growth + [master_area [$db findMaster $twin]] - [master_area [$inst getMaster]]}]
  }
  return $growth
}

set pin_sides {}

# Outline, macros, keep-out and pins
source flow/$level/floorplan.tcl

# Keep signals on M1 to M7 and the clock trees on M4 and up
set_routing_layers -signal $signal_layers -clock $clock_layers

# Split the tie cells so that each drives its neighbourhood only
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]]
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]]

# Place taps within the sign-off distance
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0] \
  -halo_width_x 2 \
  -halo_width_y 2

source flow/lib/pdn.tcl
source flow/lib/scan_swap.tcl

report_floorplan_summary
save_stage floorplan
