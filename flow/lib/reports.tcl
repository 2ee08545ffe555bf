# Stage reports

proc instance_area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Area of the core under hard placement blockages, in um2
proc blocked_area_um2 {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
    }
  }
  return $area
}

# Utilization over the core less the hard placement blockages
proc report_floorplan_summary {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set free_area [expr {$core_area - [blocked_area_um2]}]
  set counts {cells 0 flops 0 scan_flops 0 slvt 0 macros 0}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + [instance_area_um2 $inst]}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    dict incr counts cells
    set cell_area [expr {$cell_area + [instance_area_um2 $inst]}]
    if {[string match DFF* $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
  }
  puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts [format "Cells %d (%.1f um2), plain flops %d, scan flops %d, SLVT %.1f%%" \
    [dict get $counts cells] $cell_area [dict get $counts flops] [dict get $counts scan_flops] \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  puts [format "Macros and hardened blocks %d (%.1f um2)" [dict get $counts macros] $macro_area]
  puts [format "Utilization %.1f%% over the core less keep-outs (%.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $free_area}] $free_area]
}

# Worst and total negative setup slack for each clock
proc report_timing_summary {} {
  puts "Setup, per clock:"
  puts [format "  %-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set worst_clock 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      set total [expr {$total + $slack}]
      set worst_clock [expr {min($worst_clock, $slack)}]
    }
    if {[llength $ends] == 0} {
      set paths [find_timing_paths -path_group $name -group_path_count 1]
      if {[llength $paths] == 0} {
        puts [format "  %-12s %10s" $name unconstrained]
        continue
      }
      set worst_clock [get_property [lindex $paths 0] slack]
    }
    puts [format "  %-12s %10.1f %12.1f %10d" $name $worst_clock $total [llength $ends]]
  }
}

# Worst and total negative hold slack for each clock over the loaded corners
proc report_hold_summary {} {
  puts "Hold, per clock:"
  puts [format "  %-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay min -path_group $name -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set worst_clock 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      set total [expr {$total + $slack}]
      set worst_clock [expr {min($worst_clock, $slack)}]
    }
    if {[llength $ends] == 0} {
      set paths [find_timing_paths -path_delay min -path_group $name -group_path_count 1]
      if {[llength $paths] == 0} {
        puts [format "  %-12s %10s" $name unconstrained]
        continue
      }
      set worst_clock [get_property [lindex $paths 0] slack]
    }
    puts [format "  %-12s %10.1f %12.1f %10d" $name $worst_clock $total [llength $ends]]
  }
}

# Worst setup and hold slack, and failing endpoints, of every scene
proc report_mode_summary {} {
  puts "Slack per mode and corner:"
  puts [format "  %-12s %12s %8s %12s %8s" scene "setup (ps)" failing "hold (ps)" failing]
  foreach scene $::timing_scenes {
    set row [list $scene]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set failing [llength [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      lappend row $worst $failing
    }
    puts [format "  %-12s %12.1f %8d %12.1f %8d" {*}$row]
  }
}

proc report_worst_paths {count} {
  foreach clock [all_clocks] {
    report_checks -path_group [get_name $clock] -group_path_count $count \
      -endpoint_path_count 1 -format end
  }
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
}

# Every register input and output port must be timed.
proc check_constrained_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[regexp -line {^Warning: There (is|are) (\d+) (unconstrained endpoints?|unclocked register|combinational loop)} \
        $messages -> verb count what]} {
    error "check_setup: $count $what"
  }
  puts "Constraint coverage: every endpoint is timed"
}

# Every supply pin is on a net of its kind.
proc check_supply_connections {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
  puts "Supplies: every supply pin is on its net"
}

# Macros are fixed, inside the core, upright or mirrored about Y, and apart.
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "Macros: [llength $boxes] fixed, inside the core and apart"
}
