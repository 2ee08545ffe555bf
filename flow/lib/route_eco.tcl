# ECO stage on the routed database: time it on the extracted wires, repair
# what still misses hold or setup, and route the changed nets again. A level
# that meets timing on its extracted wires is saved unchanged.

source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
read_db $build_dir/routed.odb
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
proc hold_buffers {margin_ps {prefix hold_eco} {endpoints {}}} {
  global hold_buffer_cell hold_buffer_setup_ps
  set total 0
  set to {}
  if {[llength $endpoints] > 0} {
    set to [list -to $endpoints]
  }
  for {set round 1} {$round <= 6} {incr round} {
    # Read every endpoint before the first edit, which frees the paths
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin_ps {*}$to] {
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
        -buffer_name ${prefix}_${round}_$added -net_name ${prefix}_net_${round}_$added
    }
    puts "Hold buffers: round $round, [llength $found] endpoints under $margin_ps ps, $added buffers"
    incr total $added
    if {$added == 0} {
      break
    }
  }
  return $total
}

# Repeaters on a long wire to a pin, every slew_chain_step_um from the pin
# back to its driver. A larger driver alone cannot carry such a wire: in
# r10 two scan data pins stood 390 um from the scan input buffer at the
# port, at 613.5 ps of slew against 320 ps after the buffer had gone from
# BUFx3 to BUFx4. The scan inputs are constant in the functional mode, so
# repair_design leaves their nets alone. Returns 1 when the pin got a chain.
set slew_chain_step_um 80
proc slew_chain {pin} {
  global slew_chain_step_um port_buffer_cell
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  set driver [sta::sta_to_db_pin [lindex $drivers 0]]
  if {$driver eq "NULL"} {
    return 0
  }
  set to [$db_pin getBBox]
  set from [$driver getBBox]
  set to_x [expr {([$to xMin] + [$to xMax]) / 2}]
  set to_y [expr {([$to yMin] + [$to yMax]) / 2}]
  set from_x [expr {([$from xMin] + [$from xMax]) / 2}]
  set from_y [expr {([$from yMin] + [$from yMax]) / 2}]
  set length [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
  set count [expr {int(ceil($length / $slew_chain_step_um)) - 1}]
  if {$count < 1} {
    return 0
  }
  set load $pin
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [ord::dbu_to_microns [expr {int($to_x + $fraction * ($from_x - $to_x))}]]
    set y [ord::dbu_to_microns [expr {int($to_y + $fraction * ($from_y - $to_y))}]]
    set name slew_chain_[incr ::slew_chain_count]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $load] -load_pins [list $load] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # The buffer's name is made unique by the command, so find it as the
    # load's new driver
    set buffer [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set load [get_pins [get_full_name [$buffer instance]]/A]
  }
  puts [format "Slew: %s, %d repeaters over %.0f um from its driver" [get_full_name $pin] $count $length]
  return 1
}
set slew_chain_count 0

# Drive the pins that still miss the slew limit after repair_design from a
# larger size of their driver, or from a buffer beside it, once each. repair_design judges slew on its
# own wire estimate and left six such pins in r08b, each behind an OR4x1 or
# a gate of a like size on a short net.
proc slew_upsizes {} {
  global dont_use_cells
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set db [ord::get_db]
  set resized 0
  set seen {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[slew_chain $pin]} {
      incr resized
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+x)(\d+)(_ASAP7_75t_\w+)$} $master -> stem size flavor]} continue
      set best ""
      foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
          set candidate_name [$candidate getName]
          if {![regexp "^[string map {. \\.} $stem](\\d+)$flavor\$" $candidate_name -> candidate_size]} continue
          if {$candidate_size <= $size} continue
          set barred 0
          foreach pattern $dont_use_cells {
            if {[string match $pattern $candidate_name]} {
              set barred 1
            }
          }
          if {$barred} continue
          if {$best eq "" || $candidate_size < [lindex $best 1]} {
            set best [list $candidate_name $candidate_size]
          }
        }
      }
      # Buffer the net at its driver where no larger size exists (a scan
      # flop on a long net to the next chain stage)
      if {$best eq ""} {
        set box [[$inst findITerm [get_property $driver lib_pin_name]] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr resized
        insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets -of_objects $driver] \
          -location [list $x $y] -buffer_name slew_eco_$resized -net_name slew_eco_net_$resized
        puts "Slew: $name, buffered at $master's output"
        continue
      }
      replace_cell [$inst getName] [lindex $best 0]
      puts "Slew: $name, [$inst getName] from $master to [lindex $best 0]"
      incr resized
    }
  }
  return $resized
}

# Hold margin at the inputs of hardened blocks. Their timing views read
# hold there about 10 ps better than flat timing of both netlists does: on
# r08b the views gave the lanes' inputs +5.2 ps and flat timing -4.4 ps.
set block_hold_margin_ps 15
proc block_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_clock]} continue
      lappend pins $pin
    }
  }
  return $pins
}

# Buffer every input port whose net meets logic directly. buffer_ports in
# global placement skips inputs under case analysis (the test controls), and
# the slew repair buffers only part of their nets. The buffer is placed at
# the port and legalized with the other changes. It goes in after the slew
# repair: put in first, on a copy of r08's routed top, it drove test_mode's
# 22 loads across the die, which the repair left unbuffered (1.57 ns of
# slew once routed).
set port_buffer_cell BUFx4_ASAP7_75t_R
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 &&
        [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend found $bterm
  }
  return $found
}

proc port_buffers {} {
  global port_buffer_cell
  set added 0
  foreach bterm [unbuffered_ports] {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts "Port buffers: [$bterm getName] meets [llength [$net getITerms]] pins"
    incr added
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name port_eco_$added -net_name port_eco_net_$added
  }
  return $added
}

# Repair on the extracted wires, then legalize the new and changed cells
# and route again the nets that they touch. Returns the number of new or
# changed cells; with none, the routed wires are left as they are.
proc route_eco {round} {
  global build_dir eco_hold_margin_ps block_hold_margin_ps route_iterations
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  port_buffers
  slew_upsizes
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0 -max_utilization 85
  repair_timing -setup -repair_tns 100 -setup_margin 0 -max_utilization 85
  hold_buffers $eco_hold_margin_ps hold_eco_$round
  set block_inputs [block_input_pins]
  if {[llength $block_inputs] > 0} {
    hold_buffers $block_hold_margin_ps block_hold_eco_$round $block_inputs
  }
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
    global_route -end_incremental -allow_congestion
    return 0
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off the nets of the new and changed cells only. The
  # clock nets and every other net keep their routes, so that the repair
  # is not undone by a new route of the tree: routed again in full, r08b's
  # top came back with pixel hold at -18 ps where the repair had left 5 ps.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/congestion_eco_$round.rpt
  global_connect
  check_placement -verbose
  puts "ECO round $round: [llength $changed] cells new or changed, [dict size $nets] nets to route again"

  # Take the wires off a net whose pin the router finds without an access
  # point, and route again. The moved cells can leave such a pin on a net
  # that kept its wires, and the router then stops (DRT-1231 on
  # u_tracker.last_line_index[1]/SE in r18's first round).
  for {set attempt 1} {1} {incr attempt} {
    set command [list detailed_route \
      -output_drc $build_dir/reports/eco_route_drc_$round.rpt \
      -droute_end_iter $route_iterations \
      -verbose 1]
    set failed [catch {tee -variable route_log $command} message]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt == 3} {
      error $message
    }
    foreach {line pin_name} $pins {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO round $round: no instance for $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "ECO round $round: $pin_name has no access point, [$net getName] routed again"
    }
  }
  if {![design_is_routed]} {
    save_stage routed_eco-failed
    error "unrouted nets remain after the ECO"
  }
  return [llength $changed]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Extraction rewrites the wires of the database in its own order, which
# drops the line-end extensions of some M2 segments past their V1 vias
# (3,322 V1.M2.EN.2 markers in the lane's GDS when a database saved after
# extraction was streamed out). Since the ECO keeps most wires, each saved
# database is extracted in a session of its own, and this one reads the
# written SPEF file.
#
# The timer reads the extracted wires only through a written SPEF file.
# Timed straight after extract_parasitics, r08's top showed 11.7 fF on a
# clock net that the SPEF gives 53.4 fF, and pixel hold at -14.1 ps where
# the final stage and sign-off read -29.2 ps on 100 endpoints.
proc extract {database spef} {
  set start [clock seconds]
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -threads $::env(NUM_THREADS) flow/lib/extract.tcl \
    > $spef.log 2>@1
  puts "Extracted $database in [expr {[clock seconds] - $start}] s"
}

set eco_corners {SS FF}
proc extract_and_read {database spef} {
  extract $database $spef
  foreach corner $::eco_corners {
    read_spef -name $corner $spef
  }
}

# Time every sign-off mode on the extracted wires, each mode's constraints
# read after the wires, as sign-off reads them
extract $build_dir/routed.odb $build_dir/routed.spef
read_timing_modes $eco_corners $build_dir/routed.spef
set_parasitic_rules
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
read_mode_constraints $build_dir/routed.spef
report_mode_summary
free_test_controls [list $scan_enable_port test_mode mbist_en]
report_timing_summary
report_hold_summary

# Repair in rounds, each timed again on its own extracted wires, until
# nothing misses or a round changes no cell. Two rounds at most: on a copy
# of r08b's top, the second round's repair settled hold (-22.9 to +5.1 ps),
# and a third stopped in repair_design with RSZ-0074 (no global route to
# the pins of a net that the earlier rounds had routed).
proc timing_state {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
}

lassign [timing_state] setup_ps hold_ps slew_pins
puts [format "ECO: extracted worst setup %.1f ps, hold %.1f ps, %d slew pins over" $setup_ps $hold_ps $slew_pins]
set eco_rounds 2
set total_changed 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set block_inputs [block_input_pins]
  set block_hold_misses 0
  if {[llength $block_inputs] > 0} {
    set block_hold_misses [llength [find_timing_paths -path_delay min -to $block_inputs \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $block_hold_margin_ps]]
  }
  if {$setup_ps >= 0 && $hold_ps >= $eco_hold_margin_ps && $slew_pins == 0 &&
      $block_hold_misses == 0 && [llength [unbuffered_ports]] == 0} {
    break
  }
  set changed [route_eco $round]
  if {$changed == 0} {
    puts "ECO round $round: the repair changed no cell"
    break
  }
  incr total_changed $changed
  save_stage routed_eco
  extract_and_read $build_dir/routed_eco.odb $build_dir/routed_eco.spef
  lassign [timing_state] setup_ps hold_ps slew_pins
  puts [format "ECO round %d: extracted worst setup %.1f ps, hold %.1f ps, %d slew pins over" \
    $round $setup_ps $hold_ps $slew_pins]
}

if {$total_changed == 0} {
  puts "ECO: nothing to repair"
  file copy -force $build_dir/routed.odb $build_dir/routed_eco.odb
  file mtime $build_dir/routed_eco.odb [clock seconds]
  puts "Saved $build_dir/routed_eco.odb (the routed database unchanged)"
} else {
  check_supply_connections
  save_stage routed_eco
  report_mode_summary
  report_timing_summary
  report_hold_summary
  report_worst_paths 5
}
