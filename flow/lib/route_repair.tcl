# Global route repair

# Hang each clock leaf buffer that its branch's global route reaches late
# onto a branch net of the same tree that reaches another leaf nearby in
# time. A branch that crosses a macro column has only M6 to cross on, and in
# r22 the router took the pixel tree's clknet_3_2_0 170 um round the south
# end of the columns: its six leaves east of the column took their clock
# 80 ps after the branch buffer, and seven pixel port registers read 78 ps
# from the clock's mean against sign-off's 47.8 ps.
set late_leaf_ps 50
set leaf_reach_um 50
proc branch_loads {} {
  set loads {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_(?:\d+_)+(.+)$} [$net getName] -> tree]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set start [clock_arrival [sta_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match clkbuf_leaf_* [$inst getName]]} continue
      set wire_ps [expr {[clock_arrival [sta_pin [$inst getName]/[[$iterm getMTerm] getName]]] - $start}]
      lappend loads [list $iterm $net $tree $wire_ps {*}[$inst getLocation]]
    }
  }
  return $loads
}
proc late_leaf_moves {} {
  global late_leaf_ps leaf_reach_um
  set loads [branch_loads]
  foreach load [lrange [lsort -real -decreasing -index 3 $loads] 0 4] {
    puts [format "Late leaves: %s %.1f ps after its branch buffer" [[[lindex $load 0] getInst] getName] [lindex $load 3]]
  }
  set reach [ord::microns_to_dbu $leaf_reach_um]
  set moves {}
  foreach load $loads {
    lassign $load iterm net tree wire_ps x y
    if {$wire_ps <= $late_leaf_ps} continue
    set best ""
    set best_distance Inf
    foreach other $loads {
      lassign $other other_iterm other_net other_tree other_ps other_x other_y
      if {$other_tree ne $tree || $other_net eq $net || $other_ps > $wire_ps - 30 || $other_ps > 30} continue
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance <= $reach && $distance < $best_distance} {
        set best_distance $distance
        set best $other_net
      }
    }
    set name [[$iterm getInst] getName]
    if {$best eq ""} {
      puts [format "Late leaves: %s %.1f ps after its branch, no branch nearby in time" $name $wire_ps]
      continue
    }
    lappend moves [list $iterm $best]
    puts [format "Late leaves: %s %.1f ps after %s, to hang on %s" $name $wire_ps [$net getName] [$best getName]]
  }
  return $moves
}

# Repair on the routed estimate, then route the changed nets again. The
# routes of the changed nets are longer than the estimate that the repair
# saw (r10: pixel setup +34.2 ps and hold +10.0 ps at the end of the
# repair, -42.3 ps and -22.3 ps on the routes saved), so a second round
# repairs on the new routes when the first leaves a miss.
proc repair_round {round} {
  global build_dir setup_margin_ps hold_margin_ps
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin_ps -max_utilization 85
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0 -max_utilization 85
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $build_dir/reports/congestion_repaired_$round.rpt
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Global route repair round %d: worst setup %.1f ps, hold %.1f ps on the new routes" \
    $round $setup_ps $hold_ps]
  return [expr {$setup_ps < 0 || $hold_ps < 0}]
}
