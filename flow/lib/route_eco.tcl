# ECO stage on the routed database: time it on the extracted wires, repair
# what still misses hold or setup, and route the changed nets again. A level
# that meets timing on its extracted wires is saved unchanged.

source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage routed {SS FF}
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
file mkdir $build_dir/reports

# Hold margin of the repair on the extracted wires, on top of sign-off's
# uncertainty
set eco_hold_margin_ps 5

# Delay buffers ahead of each register pin that hold repair left under the
# margin. repair_timing -hold stops with RSZ-0064 on some endpoints though
# their setup slack is large: on a copy of r08's routed top it left 17 scan
# shift endpoints between -14.1 and -1.5 ps, each with over 780 ps of setup
# slack, and 20 buffers in two rounds settled them. One
# BUFx2 ahead of the pin adds about 12 ps at the fast corner, so a few
# rounds settle them. A pin with less setup slack than the limit, and a
# port, are reported and left.
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffer_setup_ps 50
proc hold_buffers {margin_ps} {
  global hold_buffer_cell hold_buffer_setup_ps
  set total 0
  for {set round 1} {$round <= 6} {incr round} {
    # Read every endpoint before the first edit, which frees the paths
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin_ps] {
      set pin [get_property $path endpoint]
      lappend found [list [get_full_name $pin] [get_property $path slack] \
        [get_property $pin is_port]]
    }
    if {[llength $found] == 0} {
      break
    }
    set added 0
    foreach entry $found {
      lassign $entry name hold_ps is_port
      if {$is_port} {
        puts "Hold buffers: port $name left at $hold_ps ps"
        continue
      }
      set pin [get_pins $name]
      set setup_ps [get_property $pin slack_max]
      if {$setup_ps < $hold_buffer_setup_ps} {
        puts "Hold buffers: $name left at $hold_ps ps, setup slack $setup_ps ps"
        continue
      }
      incr added
      insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin \
        -buffer_name hold_eco_${round}_$added -net_name hold_eco_net_${round}_$added
    }
    puts "Hold buffers: round $round, [llength $found] endpoints under $margin_ps ps, $added buffers"
    incr total $added
    if {$added == 0} {
      break
    }
  }
  return $total
}

# Repair on the extracted wires, then legalize the new and changed cells
# and route the level again. Returns the number of new or changed cells;
# with none, the routed wires are left as they are.
proc route_eco {} {
  global build_dir eco_hold_margin_ps route_iterations
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0 -max_utilization 85
  repair_timing -setup -repair_tns 100 -setup_margin 0 -max_utilization 85
  hold_buffers $eco_hold_margin_ps
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  if {[llength $changed] == 0} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    return 0
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Detailed routing has no incremental mode on a routed database: given
  # the existing wires it routes every guide again on top of them. So the
  # wires of every signal net come off and the level is routed again, on
  # the guides that incremental global routing keeps for the unchanged
  # nets and makes for the changed ones.
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  # A few overflowing edges are left to detailed routing, which reports
  # any that it cannot settle and fails the stage on an unrouted net
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/congestion_eco.rpt
  global_connect
  check_placement -verbose
  puts "ECO: [llength $changed] cells new or changed, $nets nets to route again"

  detailed_route \
    -output_drc $build_dir/reports/eco_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
  if {![design_is_routed]} {
    save_stage routed_eco-failed
    error "unrouted nets remain after the ECO"
  }
  return [llength $changed]
}

# Time the chains too, as the earlier stages did
time_shift_paths
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The test controls are held by case analysis in the functional
# constraints, which leaves their nets without slew, so no repair sees them;
# sign-off measures them. Free them, so that the repair buffers them too.
foreach port [get_ports -quiet {test_mode mbist_en}] {
  unset_case_analysis $port
}

# Extraction rewrites the wires of the database in its own order, which
# drops the line-end extensions of some M2 segments past their V1 vias
# (3,322 V1.M2.EN.2 markers in the lane's GDS when a database saved after
# extraction was streamed out). So a database is saved before extraction:
# the routed one unchanged, or the repaired one straight after routing.
#
# The timer reads the extracted wires only through a written SPEF file.
# Timed straight after extract_parasitics, r08's top showed 11.7 fF on a
# clock net that the SPEF gives 53.4 fF, and pixel hold at -14.1 ps where
# the final stage and sign-off read -29.2 ps on 100 endpoints.
proc extract_and_read {spef} {
  global kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

extract_and_read $build_dir/routed.spef
report_timing_summary
report_hold_summary

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: extracted worst setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
# Keep the routed database where no repair is needed or none was found
proc keep_routed {reason} {
  global build_dir
  puts "ECO: $reason"
  file copy -force $build_dir/routed.odb $build_dir/routed_eco.odb
  file mtime $build_dir/routed_eco.odb [clock seconds]
  puts "Saved $build_dir/routed_eco.odb (the routed database unchanged)"
}

if {$setup_before >= 0 && $hold_before >= 0} {
  keep_routed "nothing to repair"
} elseif {[route_eco] == 0} {
  keep_routed "the repair changed no cell"
} else {
  check_supply_connections
  save_stage routed_eco
  extract_and_read $build_dir/routed_eco.spef
  report_timing_summary
  report_hold_summary
  report_worst_paths 5
  puts [format "ECO: extracted worst setup %.1f ps, hold %.1f ps after the repair" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
